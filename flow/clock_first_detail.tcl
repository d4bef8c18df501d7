source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source flow/clock_first.tcl
set build $::env(BUILD)
set reports $build/reports

# CLOCK NETS ALONE
read_libraries slow
read_db $build/5_1_grt.odb
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
clock_first_detailed_route -output_drc $reports/5_2_route_clock_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_2_clock_first.odb
clock_first_save_wires $build/5_2_clock_first.wires
