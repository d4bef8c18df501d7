set middle [expr {[lindex $die_size 0] / 2}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region bottom:0-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region bottom:[expr {$middle + 1}]-[lindex $die_size 0]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
