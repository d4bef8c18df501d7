source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

# CLOCK WIRES
# The level's own clock nets against their wires from the clock nets' own detailed route
if {![info exists clock_first_nets]} {
  puts "clock first: no clock nets routed first at this level"
  exit
}
source flow/clock_first.tcl
read_db $::env(COMPARE_ODB)
clock_first_compare_wires $build/5_2_clock_first.wires $::env(COMPARE_REPORT)
