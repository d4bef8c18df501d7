source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source flow/extraction.tcl
set build $::env(BUILD)
set reports $build/reports

# CLOSURE SWAPS
# The last setup misses on the routed database are closed by Vt swaps only: a cell on a
# path under the margin takes its SLVT twin, which has the same footprint and the same
# pin shapes, so no wire moves and nothing is routed again. A swap that brings a hold
# path under its margin is taken back. The settings' VT SWAP section gives the margins.

# SESSION
define_corners slow fast
source $kit/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  if {[info exists partition_libs]} {
    read_partition_liberty [dict get $partition_libs $corner] $corner
  }
}
read_db $build/5_3_repair.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_thread_count $::env(NUM_THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTION
# In a session of its own, so that this database keeps the router's patches
set env(EXTRACT_ODB) $build/5_3_repair.odb
set env(EXTRACT_SPEF) $build/5_3_repair.spef
exec openroad -no_init -no_splash -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_repair.spef
}

# The same wider hold margin at the port registers as in the routed repair
if {[info exists port_hold_margin]} {
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports [dict get $port_hold_margin ports]] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -of_objects [$path pin]]
  }
  set port_clock_pins [get_pins -of_objects $port_registers -filter "is_register_clock"]
  set_clock_uncertainty -hold [dict get $port_hold_margin uncertainty_ps] $port_clock_pins
  puts "hold uncertainty [dict get $port_hold_margin uncertainty_ps] ps at [llength $port_clock_pins] port registers"
}

foreach name {swap_setup_margin_ps swap_hold_margin_ps swap_passes swap_path_count} {
  if {![info exists $name]} {
    error "the VT SWAP section of flow/$::env(LEVEL).tcl sets no $name"
  }
}

# SWAPS
# The twin of a cell in another Vt, when the library has it and it may be used
proc twin {master vt} {
  set name [regsub {_(L|R|SL)$} [$master getName] _$vt]
  if {$name eq [$master getName]} {
    return ""
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set other [$::db findMaster $name]
  if {$other eq "NULL"} {
    return ""
  }
  return $other
}

# Footprint and pin shapes must match, so that the routed wires stay on the pins.
proc same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach pin [$other getMPins] {
      foreach box [$pin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

# The cells of a path's data part, from its end back to the launching register; the
# clock network before the launch pin is left alone.
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  return $insts
}

# The worst hold slack through any pin of a cell, in ps
proc inst_hold_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The worst slack over all path groups, in ps
proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e12}]]
}

set report [open $reports/5_4_vt_swap.txt w]
puts $report "setup margin $swap_setup_margin_ps ps, hold margin $swap_hold_margin_ps ps"
puts $report "before: setup [worst max] ps, hold [worst min] ps"
set original {}
set barred {}
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set swapped {}
  set chosen {}
  set paths [find_timing_paths -path_delay max -slack_max $swap_setup_margin_ps \
    -group_path_count $swap_path_count -endpoint_path_count 1]
  foreach path_end $paths {
    foreach inst [path_insts $path_end] {
      set master [$inst getMaster]
      set other [twin $master SL]
      if {$other eq "" || [dict exists $chosen [$inst getName]] || [dict exists $barred [$inst getName]]
          || ![same_layout $master $other]} continue
      dict set chosen [$inst getName] 1
      if {![dict exists $original [$inst getName]]} {
        dict set original [$inst getName] [$master getName]
      }
      lappend swapped [list [$inst getName] [$master getName] [$other getName]]
    }
  }
  # Names are collected first and swapped afterwards, since a swap renews the timing
  # graph that the paths above point into.
  set hold_before {}
  foreach swap $swapped {
    dict set hold_before [lindex $swap 0] [inst_hold_slack [lindex $swap 0]]
  }
  set reverted {}
  foreach swap $swapped {
    lassign $swap name from to
    set inst [get_cells $name]
    replace_cell $inst $to
  }
  # Hold through each swapped cell: a swap that leaves a hold path through the cell
  # under the margin, and worse than before, is taken back.
  # All cells are judged on one timing update, and then taken back together.
  foreach swap $swapped {
    lassign $swap name from to
    set now [inst_hold_slack $name]
    if {$now < $swap_hold_margin_ps && $now < [dict get $hold_before $name] - 0.05} {
      lappend reverted $name
    }
  }
  foreach swap $swapped {
    lassign $swap name from to
    if {[lsearch -exact $reverted $name] >= 0} {
      replace_cell [get_cells $name] $from
      dict set barred $name 1
    }
  }
  puts $report "pass $pass: [llength $paths] paths under the setup margin, [llength $swapped] cells to SLVT,\
    [llength $reverted] taken back for hold; setup [worst max] ps, hold [worst min] ps"
  foreach swap $swapped {
    lassign $swap name from to
    puts $report "  [expr {[lsearch -exact $reverted $name] < 0 ? "swap" : "back"}] $name $from -> $to"
  }
  if {[llength $swapped] == [llength $reverted]} break
}

# SLEW SWAPS
# A level may set swap_slew_target_ps in its VT SWAP section. A data pin whose slew is
# still above that target on the extracted wires has its net's driver take its SLVT twin,
# which drives the same wire harder with the same footprint and pins, so no wire moves.
# The routed repair buffers new net parts before they have wires, so a repeater that it
# chose can come out of the reroute too weak for its wire. A swap that leaves a hold path
# through the driver under the hold margin is taken back. A driver without a twin (already
# SLVT, a partition, a macro or a port) is listed; its pin stays over the target.
proc data_slews_over {target} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}
if {[info exists swap_slew_target_ps]} {
  set over [data_slews_over $swap_slew_target_ps]
  puts $report "slew: [llength $over] data pins over $swap_slew_target_ps ps before the slew swaps"
  set drivers {}
  foreach item $over {
    lassign $item name slew
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $report "  no single driver at $name ([format %.1f $slew] ps)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] [list $name $slew]
  }
  set swapped {}
  dict for {name item} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set other [twin $master SL]
    if {[$master isBlock] || $other eq "" || ![same_layout $master $other]} {
      puts $report "  no faster twin for $name ([$master getName]), load [lindex $item 0] at [format %.1f [lindex $item 1]] ps"
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name [$master getName]
    }
    lappend swapped [list $name [$master getName] [$other getName] {*}$item]
  }
  set hold_before {}
  foreach swap $swapped {
    dict set hold_before [lindex $swap 0] [inst_hold_slack [lindex $swap 0]]
  }
  foreach swap $swapped {
    replace_cell [get_cells [lindex $swap 0]] [lindex $swap 2]
  }
  set reverted {}
  foreach swap $swapped {
    lassign $swap name from to
    set now [inst_hold_slack $name]
    if {$now < $swap_hold_margin_ps && $now < [dict get $hold_before $name] - 0.05} {
      lappend reverted $name
      replace_cell [get_cells $name] $from
    }
  }
  foreach swap $swapped {
    lassign $swap name from to load slew
    set now [get_property [get_pins $load] slew_max]
    puts $report "  [expr {[lsearch -exact $reverted $name] < 0 ? "swap" : "back"}] $name $from -> $to,\
      $load [format %.1f $slew] -> [format %.1f $now] ps"
  }
  set after [data_slews_over $swap_slew_target_ps]
  set worst {none 0}
  foreach item $after {
    if {[lindex $item 1] > [lindex $worst 1]} { set worst [list [lindex $item 0] [lindex $item 1]] }
  }
  puts $report "slew: [llength $swapped] drivers to SLVT, [llength $reverted] taken back for hold;\
    [llength $after] data pins over $swap_slew_target_ps ps after[expr {[llength $after] ? ", worst [format %.1f [lindex $worst 1]] ps at [lindex $worst 0]" : ""}]"
}

set kept 0
dict for {name master} $original {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr kept
  }
}
puts $report "after: setup [worst max] ps, hold [worst min] ps; $kept cells changed Vt"
close $report
puts "Vt swap: $kept cells changed Vt, setup [worst max] ps, hold [worst min] ps"
write_db $build/5_4_vt_swap.odb
