source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source eco/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# The first round starts from the base's routed database, and each later round from the
# routed database of the round before, with the parasitics extracted from its wires.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set start $::env(BASE)/6_final
} else {
  set start $build/eco_[expr {$round - 1}]_route
}

# SESSION
# The routed database and its extracted wires, timed at both corners with the ECO
# constraints. As in the flow, the scan enable is left free, so that the shift
# paths are repaired with the rest.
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
read_db $start.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).eco.func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}

# The base's wider hold margin at its port registers, and any that the level's ECO
# settings add for other ports (eco_port_hold_margins, a list of the same dicts)
set hold_margins {}
if {[info exists port_hold_margin]} {
  lappend hold_margins $port_hold_margin
}
if {[info exists eco_port_hold_margins]} {
  lappend hold_margins {*}$eco_port_hold_margins
}
foreach margin $hold_margins {
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports [dict get $margin ports]] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -of_objects [$path pin]]
  }
  set port_clock_pins [get_pins -of_objects $port_registers -filter "is_register_clock"]
  set_clock_uncertainty -hold [dict get $margin uncertainty_ps] $port_clock_pins
  puts "hold uncertainty [dict get $margin uncertainty_ps] ps at [llength $port_clock_pins] registers of [dict get $margin ports]"
}

# The worst slack at a corner over all path groups, in ps
proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e12}]]
}

proc timing_summary {} {
  set line {}
  foreach corner {slow fast} {
    lappend line "$corner setup [worst max $corner] ps hold [worst min $corner] ps"
  }
  lappend line "slew violations [sta::max_slew_violation_count]"
  return [join $line ", "]
}

set summary [open $reports/eco_${round}_repair.txt w]
puts $summary "start: $start.odb"
puts $summary "before: [timing_summary]"

# CLOCK NETWORK
# Every net that a clock reaches up to the register and macro clock pins, and every cell
# that drives one from clock inputs alone (buffers, inverters, dummy loads), is held by
# dont_touch, so that no repair resizes, buffers or removes them. The timer finds them,
# so a new tree needs no change here.
# Cells with a data input, the clock gates, and the registers cannot be held so, because
# the resizer stops at the first data net that it would buffer into one (RSZ-3006). The
# gates and registers are held by barring every sequential master, and all unchanged
# cells are locked when the new cells are legalized.
set clock_nets {}
set clock_drivers {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {![sta::is_clock $pin]} continue
  set net [$pin net]
  if {$net ne "NULL"} {
    dict set clock_nets [sta::sta_to_db_net $net] 1
  }
  if {![$pin is_top_level_port] && [$pin is_driver]} {
    dict set clock_drivers [$pin instance] 1
  }
}
set clock_insts {}
set clock_gates {}
dict for {inst unused} $clock_drivers {
  set data_inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  set data_inputs [lmap pin $data_inputs {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
  if {[llength $data_inputs]} {
    dict set clock_gates [get_full_name $inst] 1
  } else {
    dict set clock_insts [sta::sta_to_db_inst $inst] 1
  }
}
set held_before {}
foreach object [concat [dict keys $clock_nets] [dict keys $clock_insts]] {
  if {[$object isDoNotTouch]} {
    lappend held_before $object
  }
  $object setDoNotTouch 1
}
set registers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend registers [$master getName]
    }
  }
}
set_dont_use [get_lib_cells $registers]
puts $summary "clock network held: [dict size $clock_nets] nets, [dict size $clock_insts] cells by dont_touch,\
  [dict size $clock_gates] gates by dont_use"

# STATE BEFORE THE REPAIR
# Filler cells are taken out first and placed again after the last round.
remove_fillers

proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc connection_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set placement_before [placement_state $block]
set connections_before [connection_state $block]

# REPAIR
# Slew first, then setup, then hold, in one incremental global-route session. Setup
# repair removes no buffer and clones no gate, so that it only resizes and adds cells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The nets that the repair changes are estimated from their placement, and all others
# keep the start's extraction. With no estimate at all, the new nets were timed by wire
# load models, and setup fell by 40 ps in the reroute. The estimate from the global
# routes stopped the slew repair (RSZ-0074, a new net's route reached 1 of its 7 pins).
est::set_parasitics_src placement

# SLVT DRIVERS
# Before any buffer is added, the driver of each data pin above the slew repair's target
# takes its SLVT twin where one may be used. The twin has the same footprint and pins,
# so it costs no area, while a repeater would (route-bank-4's ECO added 679 repair
# buffers and left the partition at 53.2% against 53%).
if {[info exists eco_swap_slew_ps]} {
  set db [ord::get_db]
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco_swap_slew_ps} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swaps 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set twin_name [regsub {_(L|R)$} [$master getName] _SL]
    if {$twin_name eq [$master getName]} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $twin_name]} { set barred 1 }
    }
    if {$barred} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    replace_cell [get_cells $name] $twin_name
    incr swaps
  }
  puts $summary "slew drivers: [dict size $drivers] drive pins over $eco_swap_slew_ps ps, $swaps took their SLVT twins:\
    [timing_summary]"
}

if {[info exists routed_repair_dont_use]} { set_dont_use [get_lib_cells $routed_repair_dont_use] }
repair_design -slew_margin $eco_slew_margin_pct
if {[info exists routed_repair_dont_use]} { unset_dont_use [get_lib_cells $routed_repair_dont_use] }
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_gate_cloning -skip_buffer_removal
if {[info exists hold_delay_cells]} { unset_dont_use [get_lib_cells $hold_delay_cells] }
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_gate_cloning -skip_buffer_removal
if {[info exists hold_delay_cells]} { set_dont_use [get_lib_cells $hold_delay_cells] }
puts $summary "repaired on the start's wires: [timing_summary]"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement_before $name] && [lindex [dict get $placement_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set placement_after [placement_state $block]
set connections_after [connection_state $block]
set changes [open $reports/eco_${round}_changes.txt w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set changed_insts {}
dict for {name now} $placement_after {
  if {![dict exists $placement_before $name]} {
    set kind added
  } elseif {[lindex [dict get $placement_before $name] 0] ne [lindex $now 0]} {
    set kind resized
  } elseif {[dict get $placement_before $name] ne $now} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  dict set changed_insts $name 1
  puts $changes "$kind $name $now"
}
dict for {name was} $placement_before {
  if {![dict exists $placement_after $name]} {
    dict incr counts removed
    puts $changes "removed $name $was"
  }
}
close $changes
set clock_changed [lmap name [dict keys $clock_gates] {expr {[dict exists $changed_insts $name] ? $name : [continue]}}]
if {[llength $clock_changed]} {
  error "the repair changed clock gates: [lrange $clock_changed 0 9]"
}
puts $summary "cells: [join [lmap {kind count} $counts {string cat $kind " " $count}] ", "]"

# REROUTE
# Only the nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections_before $name]
    || [dict get $connections_before $name] ne [dict get $connections_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} continue
  if {[$net isDoNotTouch]} {
    error "clock net $name would be routed again"
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

# The clock network's dont_touch marks are taken off again, so that the database
# carries only those of the base.
foreach object [concat [dict keys $clock_nets] [dict keys $clock_insts]] {
  if {[lsearch -exact $held_before $object] < 0} {
    $object setDoNotTouch 0
  }
}
puts $summary "nets to route again: $rerouted"
close $summary
write_db $build/eco_${round}_repair.odb
