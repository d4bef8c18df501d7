# The trunk clearance of every signal net without the clock rule on a routed database
# (flow/trunk_clearance.tcl), for a database that the flow did not check as it routed.
# Environment: LEVEL, CLEARANCE_ODB. Prints one line a violation and a count, and exits
# with status 1 when any is found.
source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source flow/trunk_clearance.tcl
read_db $::env(CLEARANCE_ODB)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
  lappend nets $net
}
set violations [trunk_clearance_violations $nets $clock_ndr_layers $clock_ndr_width_um clock_trunk]
foreach line $violations {
  puts "trunk clearance: $line"
}
puts "trunk clearance: [llength $violations] wires of [llength $nets] nets closer to a trunk wire than the table asks, on $::env(CLEARANCE_ODB)"
exit [expr {[llength $violations] > 0}]
