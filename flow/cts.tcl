source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# SESSION
# Both corners are loaded, so that setup is repaired at the slow corner and hold at
# the fast one in the same pass.
define_corners slow fast
source $kit/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/3_place.odb
read_sdc constraints/$::env(LEVEL).func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs are taken off the clock net here and hung on a branch of their own
# after the tree is built, because the tree builder would balance them to the registers.
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_clock_pins [get_pins -of_objects $srams -filter "name == clk"]
foreach pin $sram_clock_pins {
  disconnect_pin $clock_port $pin
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BRANCH
# Each pair of SRAMs that faces a channel gets a buffer in the channel below their
# clock pins. Its input taps the tree net, within reach of the buffer, whose arrival
# puts the SRAM pins nearest the lead before the registers' mean arrival at the slow
# corner. The branch delay is measured once from the clock port and taken as fixed.
# The SRAM pins count as unclocked until the clock is defined again, so the delay is
# taken at the buffer's output, a few um from them.
set ::clock_tree_built 1
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival_ps {pin corner} {
  sta::worst_slack -max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $arrivals $::clock_port $corner] * 1e12}]
}

set sram_pins_by_x {}
foreach pin $sram_clock_pins {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lappend sram_pins_by_x [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set sram_pins_by_x [lsort -integer -index 1 $sram_pins_by_x]

set channel_buffers {}
foreach side {west east} pair [list [lrange $sram_pins_by_x 0 1] [lrange $sram_pins_by_x 2 3]] {
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set y [expr {min([lindex $pair 0 2], [lindex $pair 1 2]) - int($sram_clock_offset_um * $dbu)}]
  set buffer sram_clock_$side
  make_instance $buffer $sram_clock_buffer
  make_net ${buffer}_net
  connect_pin ${buffer}_net $buffer/Y
  foreach pin $pair {
    connect_pin ${buffer}_net [lindex $pin 0]
  }
  connect_pin $clock_port $buffer/A
  place_inst -name $buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -status PLACED
  dict set channel_buffers $side [list $x $y [lindex $pair 0 0]]
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_port slow]
set target [expr {$register_mean - $sram_clock_lead_ps}]

# Only buffers ahead of every clock gate can serve as taps.
set taps {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match sram_clock* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    set box [$inst getBBox]
    lappend taps [list [[$output getNet] getName] [$box xMin] [$box yMin] [clock_arrival_ps [$inst getName]/Y slow]]
  }
}

dict for {side place} $channel_buffers {
  lassign $place x y sram_pin
  set branch_delay [expr {[clock_arrival_ps sram_clock_$side/Y slow] - [clock_arrival_ps sram_clock_$side/A slow]}]
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $sram_tap_reach_um} continue
    set error [expr {abs($arrival + $branch_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts "sram_clock_$side: no tree net within $sram_tap_reach_um um, fed from the clock port"
    continue
  }
  disconnect_pin $clock_port sram_clock_$side/A
  connect_pin $best sram_clock_$side/A
  puts "sram_clock_$side taps $best"
}
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree is built.
read_sdc constraints/$::env(LEVEL).func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin_ps

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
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
    set path [find_timing_paths -path_delay $delay -scenes $corner]
    puts $summary "${corner}_${check}_wns_ps [sta::format_time [$path slack] 1] at [get_full_name [$path pin]]"
  }
  puts $summary "${corner}_register_latency_ps min [format %.1f $low] mean [format %.1f $mean] max [format %.1f $high]"
  puts $summary "${corner}_register_skew_ps [format %.1f [expr {$high - $low}]]"
  foreach pin [lsort [get_full_name $sram_clock_pins]] {
    set arrival [clock_arrival_ps $pin $corner]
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
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
foreach pin [get_full_name $sram_clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property [get_pins $pin] slew_max])}]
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
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock)} [$inst getName]]} {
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
