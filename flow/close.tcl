source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source flow/extraction.tcl
set build $::env(BUILD)
set reports $build/reports

# CLOSING
# The last slew misses on a routed database are closed by resizing their drivers or
# adding a repeater, an ECO on the routed database. The routed repair buffers new net
# parts before they have wires, so a repeater that it chose can come out of the reroute
# too weak for its wire even in SLVT (route-top-12: the BUFx4f wire35084 left
# place28320/A at 132.8 ps at SS against 120 ps, and a probe on its extracted wire read
# 106.7 ps behind a BUFx12f). The repair's own buffering plans on estimated wires, which
# read a long M4 wire faster than its extraction: eco-top-1 kept place22999/A at 92.2 ps
# against 90 ps behind a BUFx24 through both ECO rounds.
# The driver of each data pin above the target takes the smallest larger buffer or
# inverter of its Vt that brings all its loads under the target on the extracted wires.
# Where none does, a repeater of the level's close_repeater_cell in the driver's Vt
# takes the loads beyond half the distance to the farthest load, at that midpoint. Only
# the changed cells move, and only their nets are routed again, in sessions of their own
# (flow/route_incremental.tcl), from the database that this one writes (5_5_close_start or
# eco_close_start).
# The base runs it after the Vt swaps (5_5_close), with close_slew_target_ps; the ECO
# after its last round (ECO_ROUND set), with the ECO settings' eco_close_slew_target_ps.
# A level without its target passes the database through unchanged.
if {[info exists ::env(ECO_ROUND)]} {
  source eco/$::env(LEVEL).tcl
  set start $build/eco_$::env(ECO_ROUND)_route.odb
  set start_spef $build/eco_$::env(ECO_ROUND)_route.spef
  set result $build/eco_close
  set sdc constraints/$::env(LEVEL).eco.func.sdc
  set report_name eco_close
  set target_name eco_close_slew_target_ps
} else {
  set start $build/5_4_vt_swap.odb
  # The Vt swaps moved no wire, so the routed repair's extraction still holds.
  set start_spef $build/5_3_repair.spef
  set result $build/5_5_close
  set sdc constraints/$::env(LEVEL).func.sdc
  set report_name 5_5_close
  set target_name close_slew_target_ps
}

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
read_db $start
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_thread_count $::env(NUM_THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

file mkdir $reports
set report [open $reports/$report_name.txt w]
puts $report "start: $start"

# The worst slack over all path groups, in ps
proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e12}]]
}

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

proc worst_slew {} {
  set worst {none 0}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
  }
  return "[format %.1f [lindex $worst 1]] ps at [lindex $worst 0]"
}

puts $report "before: setup [worst max] ps, hold [worst min] ps, worst data slew [worst_slew]"
if {![info exists $target_name]} {
  puts $report "no $target_name in the level's settings: the database passes unchanged"
  close $report
  write_db ${result}_start.odb
  exit
}
set target [set $target_name]

# Larger buffers or inverters of the same kind and Vt, smallest first
proc larger_drivers {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind drive fast vt]} {
    return {}
  }
  set candidates {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> other_drive]} continue
      if {$other_drive <= $drive} continue
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {!$barred} {
        lappend candidates [list [expr {[$other getWidth] * [$other getHeight]}] $other_drive $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $candidates]] {lindex $item 2}]
}

proc load_slew {driver_pin} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set over [data_slews_over $target]
puts $report "slew: [llength $over] data pins over $target ps"
set drivers {}
foreach item $over {
  lassign $item name slew
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts $report "  no single driver at $name ([format %.1f $slew] ps)"
    continue
  }
  dict set drivers [get_full_name $driver] [list $name $slew]
}
# A repeater at half the distance from the driver to its farthest load, for the loads
# beyond that half, in the driver's Vt
set repeaters 0
proc repeater {name driver load slew} {
  global block report resized repeaters close_repeater_cell
  if {![info exists close_repeater_cell]} {
    error "no larger driver for $name brings $load under the target, and the level sets no close_repeater_cell"
  }
  set vt SL
  regexp {_(L|R|SL)$} [[[$block findInst $name] getMaster] getName] -> vt
  set cell [regsub {_(L|R|SL)$} $close_repeater_cell _$vt]
  set dbu [$block getDbUnitsPerMicron]
  set driver_term [sta::sta_to_db_pin $driver]
  lassign [$driver_term getAvgXY] found dx dy
  set loads {}
  set farthest 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list [get_full_name $pin] $distance $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set far_xy [list $x $y]
    }
  }
  set moved [lmap item $loads {expr {[lindex $item 1] > $farthest / 2.0 ? [lindex $item 0] : [continue]}}]
  set x [expr {($dx + [lindex $far_xy 0]) / 2.0 / $dbu}]
  set y [expr {($dy + [lindex $far_xy 1]) / 2.0 / $dbu}]
  incr repeaters
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell $cell -load_pins [get_pins $moved] -location [list $x $y] \
    -buffer_name close_repeater_$repeaters -net_name close_repeater_${repeaters}_net]
  set buffer [get_full_name $made]
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "insert_buffer made no close_repeater_$repeaters"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  lappend resized $buffer
  puts $report "  no larger driver for $name brings $load ([format %.1f $slew] ps) under the target:\
    repeater $buffer ($cell) at [format %.2f $x] [format %.2f $y] um for [llength $moved] of [llength $loads] loads,\
    [format %.1f [expr {$farthest / double($dbu)}]] um from the driver to the farthest"
}

set resized {}
dict for {driver item} $drivers {
  lassign $item load slew
  set name [get_full_name [get_cells -of_objects [get_pins $driver]]]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    puts $report "  $name ([$master getName]) may not be resized, $load stays at [format %.1f $slew] ps"
    continue
  }
  set chosen ""
  foreach candidate [larger_drivers $master] {
    replace_cell [get_cells $name] $candidate
    set input_slew [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      get_property $pin slew_max}]]
    if {[load_slew [get_pins $driver]] <= $target && $input_slew <= $target} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [get_cells $name] [$master getName]
    repeater $name [get_pins $driver] $load $slew
    continue
  }
  lappend resized $name
  puts $report "  resize $name [$master getName] -> $chosen, $load [format %.1f $slew] -> [format %.1f [load_slew [get_pins $driver]]] ps\
    on the routed wires"
}
puts $report "changed: [expr {[llength $resized] - $repeaters}] drivers resized, $repeaters repeaters added;\
  setup [worst max] ps, hold [worst min] ps"

if {![llength $resized]} {
  puts $report "no cell changed: the database passes unchanged"
  close $report
  write_db ${result}_start.odb
  exit
}

# LEGALIZATION
# Unchanged cells are locked, so that only the resized and added cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $resized $name] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Every net on a resized or moved cell loses its wire and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $rerouted [$net getName]] >= 0} continue
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net [$net getName] would be routed again"
    }
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $report "changed cells: [llength $changed]; nets routed again: [join $rerouted {, }]"
global_route -end_incremental -congestion_report_file $reports/${report_name}_congestion.rpt
close $report
write_db ${result}_start.odb
