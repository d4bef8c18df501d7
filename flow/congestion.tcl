source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set checkpoint $::env(CHECKPOINT)
open_checkpoint $checkpoint slow func
set reports $::env(BUILD)/reports

# GLOBAL ROUTE ESTIMATE
# A few congestion iterations only, for the overflow and its map, not for the routes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/${checkpoint}.congestion.rpt
