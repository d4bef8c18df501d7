source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# SESSION
# Both corners are loaded, so that setup is repaired at the slow corner and hold at
# the fast one in the same pass. The port budgets count from the registers' mean
# arrival, so the constraints are read with the tree in place.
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
read_db $build/4_1_cts_tree.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level may ask for a wider hold margin at the registers that some input ports feed,
# as a larger hold uncertainty at their clock pins (port_hold_margin in its settings).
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
if {[info exists hold_delay_cells]} { unset_dont_use [get_lib_cells $hold_delay_cells] }
repair_timing -hold -hold_margin $hold_margin_ps
if {[info exists hold_delay_cells]} { set_dont_use [get_lib_cells $hold_delay_cells] }

# CLOCK CELL MIRRORING
# In place of the mirroring pass: each clock tree cell (clock_*), in name order, takes the
# mirror about its vertical axis where that shortens the half-perimeter of its nets, and
# keeps its orientation on a tie, so that the result repeats.
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc mirror_clock_cells {block} {
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set cells [lsort [lmap inst [$block getInsts] {
    expr {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
  }]]
  set flipped 0
  foreach name $cells {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    set before 0
    foreach net $nets { incr before [net_hpwl $net] }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set other [dict get $mirror $orient]
    $inst setOrient $other
    $inst setLocation {*}$location
    set after 0
    foreach net $nets { incr after [net_hpwl $net] }
    if {$after < $before} {
      incr flipped
    } else {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  puts "clock cell mirroring: $flipped of [llength $cells] clock tree cells mirrored"
}

# DETAILED PLACEMENT
# Legalizing some 3,000 hold buffers moves cells by up to 13 um, which leaves a few ps
# of setup and hold misses, so both are repaired once more and placed again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
if {[info exists hold_delay_cells]} { unset_dont_use [get_lib_cells $hold_delay_cells] }
repair_timing -hold -hold_margin $hold_margin_ps
if {[info exists hold_delay_cells]} { set_dont_use [get_lib_cells $hold_delay_cells] }
detailed_placement
# A level may leave out the mirroring pass here (cts_mirroring 0 in its settings), where
# the pass breaks ties between cells in an order that differs from one run to the next.
if {![info exists cts_mirroring] || $cts_mirroring} {
  optimize_mirroring
} else {
  mirror_clock_cells [ord::get_db_block]
}
check_placement -verbose

# SUPPLIES
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build/4_cts.odb

# REPORTS
foreach corner {slow fast} {
  set prefix $reports/4_cts_$corner
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $prefix.hold.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $prefix.skew.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $prefix.skew.rpt
  report_clock_latency -scenes $corner -digits 1 > $prefix.latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts.electrical.rpt

set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_clock_pins [get_pins -of_objects $srams -filter "name == clk"]
set summary [open $reports/4_cts.summary.txt w]
lassign [::clock_arrival::measure $clock_port] name register_pins means
foreach corner {slow fast} {
  set latencies {}
  dict for {pin corners} $register_pins {
    lappend latencies [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[dict get $means $corner] * 1e12}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    puts $summary "${corner}_${check}_wns_ps [sta::format_time [$worst slack] 1] at [get_full_name [$worst pin]]"
  }
  puts $summary "${corner}_register_latency_ps min [format %.1f $low] mean [format %.1f $mean] max [format %.1f $high]"
  puts $summary "${corner}_register_skew_ps [format %.1f [expr {$high - $low}]]"
  foreach pin [lsort [lmap pin $sram_clock_pins {get_full_name $pin}]] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $clock_port $corner]
    set arrival [expr {$arrival * 1e12}]
    puts $summary "${corner}_sram_clock_ps [format %.1f $arrival] lead [format %.1f [expr {$mean - $arrival}]] $pin"
  }
}
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"

set clock_slew 0.0
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
foreach pin [concat [all_registers -clock_pins] $gate_clock_pins $sram_clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts $summary "clock_pin_slew_max_ps [format %.1f $clock_slew]"

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 hold 0.0 clock 0.0]
set counts [dict create cells 0 hold 0 clock 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
  if {[regexp {^(clkbuf|clkload|clock_|sram_clock)} [$inst getName]]} {
    dict incr counts clock
    dict set areas clock [expr {[dict get $areas clock] + $area}]
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $summary "cells [dict get $counts cells]"
puts $summary "cell_area_um2 [format %.1f [dict get $areas cells]]"
puts $summary "clock_tree_cells [dict get $counts clock]"
puts $summary "clock_tree_area_um2 [format %.1f [dict get $areas clock]]"
puts $summary "hold_buffers [dict get $counts hold]"
puts $summary "hold_buffer_area_um2 [format %.1f [dict get $areas hold]]"
puts $summary "hold_buffer_share_pct [format %.2f [expr {100 * [dict get $areas hold] / [dict get $areas cells]}]]"
puts $summary "utilization_pct [format %.1f [expr {100 * $used / $core_area}]]"
close $summary
