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
foreach file [concat [dict values $partition_libs] [lmap lib [dict values $partition_libs] {partition_min_liberty $lib}] \
  [list build/eco/fae_bank/6_final.gds]] {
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
# The export handshake input gets a wider hold margin in the ECO. Sign-off's port budgets
# count from a reference register that it picks with one corner loaded, while this
# session, with both, can pick another: in eco-top-1 the flow's shift-mode report timed
# exp_ready to end_sent from item_seed[12] (309.2 ps at FF) and sign-off from
# u_merge0.u_north_buffer.entry[62] (316.0 ps), so sign-off read -1.0 ps where the
# repair had seen its margin. The 10 ps uncertainty grows by that 6.8 ps and 3.2 ps more
# at the registers that exp_ready reaches; their setup stays with the repair's own check.
set eco_port_hold_margins {{ports exp_ready uncertainty_ps 20}}
set eco_slew_margin_pct $slew_margin_pct
set eco_swap_slew_ps 81
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
# CLOSING
# After the last round, drivers of data pins above this target on its extracted wires
# are resized, or given a repeater, and their nets routed again (flow/close.tcl). The
# repair's buffering plans on estimated wires and left place22999/A at 92.2 ps behind a
# BUFx24 through both rounds of eco-top-1. The target keeps the partition ECO's 5% slew
# margin under the 90 ps limit.
set eco_close_slew_target_ps 85.5
