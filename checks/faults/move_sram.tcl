read_db $::env(FAE_ODB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 5 * [$block getDefUnits]}]
    set moved 1
    break
  }
}
if {!$moved} {
  puts "no SRAM to move"
  exit 1
}
write_db $::env(FAE_OUT)
