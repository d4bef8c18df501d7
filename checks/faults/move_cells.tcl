read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Every twentieth standard cell, fill and taps aside, moves one site east.
set cells 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {$cells % 20 != 0} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  incr moved
}
if {!$moved} {
  puts "no cell to move"
  exit 1
}
write_db $::env(FAULT_OUT)
puts "$moved of $cells standard cells moved one site east"
