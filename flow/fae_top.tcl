# SYNTHESIS
# The partitions are hardened apart and stay black boxes here.
set synth_vts {L R SL}
set flop_vt L
set abc_delay_ps 800
set prefix_adder kogge-stone
set synchronizer_source fae_sync.sv
set blackbox_modules {fae_bank}

# FLOORPLAN
# 6 um margins at the die edges, two rows of four 159 x 135 um partitions with 12 um
# channels between the columns, and a 60 um spine between the rows.
set die_size {684.0 342.0}
set core_margin 1.08
set edge_margin 6.0
set column_channel 12.0
set spine_height 60.0

# The clock trunk and H-tree run east-west on M6 along the spine's centre line, in a band
# of 12 rows (3.24 um) left without rows. Elsewhere each M7 strap joins the M2 rails
# through a via stack with an M6 pad every 0.54 um, and in route-top-8 the trunk's wide
# rule found no straight M6 track past them: it dropped to M4 under nearly every strap
# pair and reached the partition pins 136 ps later at SS than its global route said.
set clock_band_rows 12

# Each partition is read as its placed abstract and one timing model a corner.
set partition_master fae_bank
set partition_views build/fae_bank/views
lappend macro_lefs $partition_views/$partition_master.lef
lappend gds_files build/fae_bank/6_final.gds
set partition_libs [dict create \
  slow $partition_views/${partition_master}_slow.lib \
  typical $partition_views/${partition_master}_typical.lib \
  fast $partition_views/${partition_master}_fast.lib]

# Column k holds banks k and k + 4. The south row is mirrored, so that the pin edge of
# every partition faces the spine.
set north_row {u_bank0 u_bank1 u_bank2 u_bank3}
set south_row {u_bank4 u_bank5 u_bank6 u_bank7}

# Cells keep 2 um from a partition, which leaves the pin edge free for pin access.
# The partitions use M1 to M6, so the top crosses them on M7 only.
set macro_halo_um 2.0
set partition_layers {M1 M2 M3 M4 M5 M6}

# PINS
# The clock enters at the southwest corner and its trunk runs north in the west margin.
# The record stream enters on the west edge and the export stream leaves on the east
# edge, both within the spine's height. The other pins are on the south edge, west half.
set pin_layer M5
set stream_layers {M4 M6}
set south_layers {M5 M7}
set clock_port clk
set clock_pin_x 3.0
set west_pins {rec_*}
set east_pins {exp_*}
set south_pins {rst_n ts_* scan_*}

# The south pins lie where their nets can climb to the spine beside rows, so that
# repeaters can stand along them: the scan pins of partition columns 0 and 1 in the
# channel between those columns, the other pins in the west half of the middle channel,
# and the scan pins of columns 2 and 3 just west of it, from where they reach the
# channel along the south margin. The reset synchronizer sits at the spine centre with
# the reset distribution, and from the southwest corner rst_n took 480 ps to reach it,
# more than its bound leaves after the clock's mean arrival.
set partition_chains 12
set south_regions {margin {336 342} columns01 {165 177} columns23 {324 336}}

# POWER GRID
# M1 and M2 rails in the spine, channels and margins, M7 straps over everything that
# join the rails and the partitions' M6 supply pins, and an M8 and M9 mesh above.
set rail_width 0.018
# Sign-off draws each partition's current at the middle of each of its M6 supply pins,
# so the drop peaks on a line down the middle of each partition. The M7 pitch, 171 um
# (the partition pitch) over 32, puts a VSS and a VDD strap 0.75 um either side of that
# line in every column, and the pairs stand 5.3 um apart.
set strap7 {width 0.544 spacing 0.96 pitch 5.344 offset 3.496}
# M8 and M9 carry power only. Each rail has a 1.9 um strap every 9.6 um on both, under
# the kit's 2 um maximum width. One 1.6 um strap a rail every 48 um (route-top-3) dropped
# 3.3% and one 1.8 um strap every 16 um (route-top-4) 2.05%, against 1.3%: most of the
# drop lay in spreading each partition's 41 mA sideways from the middle of the partition
# to the bump columns. On route-top-4's layout with the grid rebuilt, this mesh with the
# 10.8 um M7 pitch read 1.27% and with the 5.344 um pitch 1.17% (sign-off ir).
set strap8 {width 1.9 spacing 2.9 pitch 9.6 offset 11.2}
set strap9 {width 1.9 spacing 2.9 pitch 9.6 offset 11.2}
# pdngen's default V6 and V8 arrays break the cut spacing rules of the kit.
set cut_pitch6 {0.34 0.08}
set cut_pitch8 0.114

# Bumps feed the mesh where the M9 and M8 straps of one supply cross, every 48 um in
# both directions, which is every fifth crossing. Strap offsets are to the centre line,
# and pdngen puts VSS first in each pair, so VSS bumps sit at the first crossing and VDD
# bumps 24 um north-east of them, on a VDD crossing since 24 = 4.8 + 2 x 9.6. Each bump's 16 um pad lands on the M9 strap along its whole width, so sign-off
# feeds the strap at points along that length.
set bump_pitch_um 48.0
set bump_pad_um 16.0
set bump_feed_step_um 2.0
set bumps {}
foreach {net shift} {VSS 0.0 VDD 24.0} {
  for {set x [expr {$core_margin + [dict get $strap9 offset] + $shift}]} \
      {$x < [lindex $die_size 0] - $core_margin} {set x [expr {$x + $bump_pitch_um}]} {
    for {set y [expr {$core_margin + [dict get $strap8 offset] + $shift}]} \
        {$y < [lindex $die_size 1] - $core_margin} {set y [expr {$y + $bump_pitch_um}]} {
      lappend bumps [list $net [format %.3f $x] [format %.3f $y]]
    }
  }
}

# SCAN
# Chains 0 to 95 are the partitions' own. The core flops form chains 96 to 105 and the
# time-sync flops chain 106.
set scan_chain_limit 1000
set scan_domains {clk {96 105} ts_clk {106 106}}
# Blocks hold flops of one clock gate each (scan_group_by_clock). With blocks of 10
# flops cut by place alone, 3,822 of the 6,708 hold buffers of the tree stage's repair
# (route-top-7) went to scan inputs, on links between flops under different gates, whose
# clocks share only the spine taps.
set scan_group_by_clock 1
set scan_block 40

# ROUTING
# Signals route on M2 to M7, and M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
# Long spine nets took M2 and M3 while the upper layers stood nearly empty, and their
# slews reached 200 to 400 ps on global-route parasitics. Less capacity there moves them up.
set routing_layer_adjustments {M2 0.7 M3 0.5}

# CLOCK ROUTING
# The trunk and the H-tree are routed ahead of the signal nets, with their east-west runs
# held in the clock band (flow/clock_first.tcl). In route-top-14, routed with the signal
# nets, the east H-tree left the band and reached the east partition pins 30 to 36 ps
# after the west ones at SS.
set clock_first_nets {^clock_(trunk_|htree_)}

# PLACEMENT
set place_density 0.60

# REPAIR
set setup_margin_ps 0
set slew_margin_pct 10

# The whole reroute after the routed repair took up to 26 ps from the export chain, which
# ended 11 ps short against a 15 ps margin.
set routed_setup_margin_ps 25

# The routed repair leaves a 20% slew margin: with 10% a channel repeater's input came
# out of the reroute at 121.4 ps (route-top-10).
set routed_slew_margin_pct 20

# Detailed routing took some nets from under the limit at global route to up to 187 ps
# at SS, so the global-route repair buffers to a 30% slew margin. The routed repair
# splits nets whose new parts carry no parasitics until the reroute: in route-top-3 its
# BUFx2 repeaters left 14 pins over the limit after the reroute, and at a 30% margin there
# (route-top-4) its 677 small repeaters cost the lanes into u_bank3 51 ps. It buffers with
# BUFx4 and larger.
set grt_slew_margin_pct 30
set routed_repair_dont_use {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}

# Hold repair keeps to the smallest buffer. Most of the top's hold buffers mend the scan
# and data paths between neighbouring flops below different clock gates, where the early
# and late derates on some 100 ps of uncommon tree leave 10 to 15 ps to mend. With the
# kit's delay cells freed (hold_delay_cells), the repair took HB4xp67 cells of some 36 ps
# at FF and 116 ps at SS, and the share rose from 10.5% (route-top-3) to 11.3% (route-top-4,
# which also widened the margin at the port registers, below).

# Registers fed by the record input ports are repaired to a wider hold margin.
# Their budgets count from the registers' mean clock arrival, which on the flat design
# (partition registers included) falls 16 ps later at FF than on the top alone, so
# route-top-3 met hold at the top by 9 ps and missed it flat by 7 ps. The margin is a
# larger hold uncertainty at these registers' clock pins, in the flow only. exp_ready is
# left out: its 550 ps budget into the 256 export registers has no room for the hold
# buffers, and route-top-5, with it in, missed setup there by 32 ps.
set port_hold_margin {ports {rec_valid rec_data*} uncertainty_ps 22}

# South pin nets get repeaters in the nearest channel at mid-row and just below the
# spine, so that no stretch is longer than about 75 um.
set channel_repeater_cell BUFx6f_ASAP7_75t_L
set channel_repeater_heights [list [expr {($edge_margin + ([lindex $die_size 1] - $spine_height) / 2) / 2}] \
  [expr {([lindex $die_size 1] - $spine_height) / 2 - 3.0}]]

# CLOCK TREE
# SLVT repeaters on the root, trunk, H-tree and spine tree, and SLVT subtrees. An SLVT
# BUFx16f takes about 30 ps at SS for 36 ps in LVT, which over the dozen repeaters from
# the port to a partition pin keeps the insertion delay budget. Clock nets above the
# leaves take M6 and M7 only, so that the trunk and the H-tree run on the two
# lowest-resistance layers with their wide rule, and their wires are estimated on M7.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_subtree_root_buffer BUFx8_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_tree_options {-sink_clustering_enable -repair_clock_nets -apply_ndr none}
set clock_wire_layer M7
set clock_routing_layers M6-M7
set ts_clock_port ts_clk

# Trunk, H-tree and spine tree
# Repeaters stand at most this far apart. On the 0.160 um trunk rule, 160 um brought
# the partition pins to 331 ps at SS with 22 ps of slew there, and 220 um made the
# H-tree slew-bound and slower (360 to 384 ps).
set clock_repeater_distance_um 160
# The core trunk takes five steps of about 103 um in place of four of about 128 um.
# Sign-off's extraction (the kit's rules, one width a layer) gives the 0.160 um trunk
# the resistance of a 0.032 um wire, about 16 ohm/um with its vias, and a 128 um step
# reached 82.1 ps at clock_trunk__4/A at SS (route-top-18; 55.3 ps on the tree stage's
# estimate). Five steps read 40.6 ps on that estimate and bring the partition pins
# 8.7 ps later (a tree stage trial on route-top-18's placement).
set clock_trunk_repeater_distance_um 120
# The spine tree's steps are shorter: on the M7 grid every 5.344 um, the spine root's
# 131 um east branch, in one step, reached 135 ps of slew at SS (route-top-6).
set clock_spine_repeater_distance_um 80
# The time-sync trunk runs outside the clock band, and its third 160 um step reached
# 100.6 ps at SS (route-top-9).
set clock_ts_repeater_distance_um 80
# The trunk rule doubles the spacing on M6 and M7. Their widths must come from the kit's
# width table (0.032, 0.160, 0.288 um and up), and a double width breaks M6.W.3 and
# M7.W.3, so the trunk takes the next legal width.
set clock_ndr_layers {M6 M7}
set clock_ndr_width_um 0.160
set clock_pin_offset_um 3.0  ;# leaf buffer from the partition pin, into the spine
set clock_register_slices 8  ;# spine taps across the core width

set clock_gate_cell ICGx2_ASAP7_75t_L

# The spine's registers are balanced to the partition registers, at the partition pin
# arrival plus the latency in the partition's timing model. Where the model carries
# none, these figures from the partition's own tree stand in.
set partition_clock_latency_ps {slow 225 fast 137}
# The routed spine tree lands later against the partition registers than the tree
# stage's global route shows: +5.3 ps there and +34.7 ps on flat timing at SS
# (route-top-9). The spine therefore aims this much earlier.
set clock_spine_route_offset_ps 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 25  ;# one delay buffer at SS
set clock_balance_passes 4

set hold_margin_ps 5

# The mirroring pass after the tree's repair gave three different databases in three
# runs from one tree database at 8 threads (release-run-3, release-run-4 and a trial:
# the time-sync trunk's repeaters clock_ts_trunk__1 and __2 and the hold buffer
# hold33703 mirrored or not), and the global and detailed routes then differed too
# (release-run-4 left one M3 spacing marker). The top's tree stage therefore leaves
# out that pass and mirrors only the tree's own cells, by a rule that repeats
# (mirror_clock_cells in flow/cts_repair.tcl): without any mirroring the trunk's first
# step reached 83.3 ps of clock transition at SS (route-top-16). The placement stage's
# pass repeats exactly and stays.
set cts_mirroring 0

# VT SWAP
# Closure by Vt swaps on the routed database (flow/vt_swap.tcl): cells on paths under
# the setup margin take their SLVT twins, and a swap that leaves a hold path through the
# cell under the hold margin is taken back. Margins in ps, on the flow's extraction.
# The lane paths into the partitions missed sign-off by up to 11.9 ps after the routed
# repair (route-top-6), and by 22.8 ps on flat timing, where the partitions' own trees
# replace their timing models; a swap of 46 cells on them to their SLVT twins gained
# 20.5 ps in a probe. The margin covers the flat reading's extra 11 ps.
set swap_setup_margin_ps 20
set swap_hold_margin_ps 5
set swap_passes 4
set swap_path_count 200

# The routed repair's own repeaters can come out of the reroute too weak for their new
# wires: route-top-11 left one data pin at 132.5 ps at SS against 120 ps, driven by a
# BUFx4f repeater that it had placed before its wire existed. After the setup swaps, the
# drivers of data pins above this target take their SLVT twins. The target keeps 10 ps
# under the limit, although the flow's extraction and sign-off's read the swapped pin
# alike (132.75 and 132.8 ps in route-top-12).
set swap_slew_target_ps 110

# CLOSING
# Drivers of data pins still above this target after the Vt swaps are resized on the
# routed database (flow/close.tcl), and their nets routed again. The SLVT twin of the
# BUFx4f wire35084 left place28320/A at 132.8 ps against 120 ps (route-top-12); a probe on
# its extracted wire read 118.9 ps behind a BUFx6f, 109.4 behind a BUFx10 and 106.7
# behind a BUFx12f. The target keeps 10 ps under the limit, as the slew swaps do.
set close_slew_target_ps 110
# Where no larger driver suffices, a repeater of this cell, in the driver's Vt, takes the
# far loads at the midpoint.
set close_repeater_cell BUFx12f_ASAP7_75t_SL

# REPORTS
set slvt_share_limit 0.28
