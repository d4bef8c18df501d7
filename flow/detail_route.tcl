source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports

read_libraries slow
# A level that routes its own clock nets first (flow/clock_first.tcl) detail routes them
# alone in a session of its own, and the router keeps their wires here while it routes
# the other nets.
if {[info exists clock_first_nets]} {
  source flow/clock_first.tcl
  exec openroad -no_init -no_splash -exit flow/clock_first_detail.tcl >@ stdout 2>@ stderr
  read_db $build/5_2_clock_first.odb
} else {
  read_db $build/5_1_grt.odb
}
set_thread_count $::env(NUM_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_route_maze.log \
  -droute_end_iter 64 -save_guide_updates -verbose 1

# A route with markers is written aside and exits with status 4, so that the nets of its
# markers are routed again in new sessions (scripts/route_attempts.sh).
set markers [detailed_route_num_drvs]
puts "detailed route markers: $markers"
if {$markers > 0} {
  write_db $build/5_2_route_markers.odb
  exit 4
}
write_db $build/5_2_route.odb
