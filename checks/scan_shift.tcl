read_db $::env(ODB)
set block [ord::get_db_block]

# MASTERS IN USE
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set channel [open $::env(NETLIST_DIR)/masters.txt w]
dict for {master count} $masters {
  puts $channel "$master $count"
}
close $channel

# NETLIST
write_verilog $::env(NETLIST_DIR)/netlist.v
