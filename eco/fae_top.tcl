# PARTITION VIEWS
# The top reads the partition's ECO timing models and streams its ECO layout. The top's
# database keeps the base's abstract of the partition, which is right only while the
# ECO abstract equals it, as it must with pins and outline frozen.
set eco_views build/eco/fae_bank/views
foreach corner [dict keys $partition_libs] {
  dict set partition_libs $corner $eco_views/${partition_master}_$corner.lib
}
set macro_lefs [string map [list $partition_views $eco_views] $macro_lefs]
set gds_files [string map [list build/fae_bank/6_final.gds build/eco/fae_bank/6_final.gds] $gds_files]
foreach file [concat [dict values $partition_libs] [list build/eco/fae_bank/6_final.gds]] {
  if {![file exists $file]} {
    error "missing $file of the partition's ECO"
  }
}
set channel [open $partition_views/$partition_master.lef]
set base_abstract [read $channel]
close $channel
set channel [open $eco_views/$partition_master.lef]
if {[read $channel] ne $base_abstract} {
  error "the partition's ECO abstract differs from $partition_views/$partition_master.lef"
}
close $channel

# REPAIR
# The wider hold margin at the record port registers stays 16 ps above the hold
# uncertainty, so it grows with the ECO's by 4 ps.
dict set port_hold_margin uncertainty_ps [expr {[dict get $port_hold_margin uncertainty_ps] + 4}]
set eco_slew_margin_pct $slew_margin_pct
set eco_swap_slew_ps 81
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
