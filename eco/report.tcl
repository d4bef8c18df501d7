source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source eco/$::env(LEVEL).tcl
set build $::env(BUILD)
set mode $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports

# SESSION
# A mode's ECO constraints as they are, at both corners, on the database's own extraction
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
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).eco.$mode.sdc
set_thread_count $::env(NUM_THREADS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# TIMING
set summary [open $reports/eco_$mode.txt w]
puts $summary "database $build/6_final.odb, mode $mode"
foreach corner {slow fast} {
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] [get_full_name [$path pin]]}]] 0]
    puts $summary "$corner [dict get {max setup min hold} $kind] [format %.1f [expr {[lindex $worst 0] * 1e12}]] ps at [lindex $worst 1]"
  }
  set failing [lmap kind {max min} {llength [find_timing_paths -path_delay $kind -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]}]
  puts $summary "$corner failing endpoints: setup [lindex $failing 0], hold [lindex $failing 1]"
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $reports/eco_${mode}_slow.setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/eco_${mode}_fast.hold.rpt

# TRANSITION
# The worst slew of data and of clock pins over both corners, and the clock pins above
# the clock figure of 80 ps, which the timer does not apply to every clock pin
set data_worst {0 none}
set clock_worst {0 none}
set clock_over {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  if {[sta::is_clock $pin]} {
    set kind clock_worst
    if {$slew > 80.0} {
      lappend clock_over "[get_full_name $pin] [format %.1f $slew]"
    }
  } else {
    set kind data_worst
  }
  if {$slew > [lindex [set $kind] 0]} {
    set $kind [list $slew [get_full_name $pin]]
  }
}
puts $summary "worst data slew [format %.1f [lindex $data_worst 0]] ps at [lindex $data_worst 1]"
puts $summary "worst clock slew [format %.1f [lindex $clock_worst 0]] ps at [lindex $clock_worst 1]"
puts $summary "clock pins above 80 ps: [llength $clock_over] ([join [lrange $clock_over 0 9] ", "])"
foreach corner {slow fast} {
  tee -quiet -variable lines [list report_check_types -scenes $corner -max_slew -max_capacitance -format slack_only]
  puts $summary "$corner [string trim [regsub -all {\s+} $lines { }]]"
}
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
close $summary
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${mode}.electrical.rpt
