set middle [expr {[lindex $die_size 0] / 2}]
if {[info exists south_pins]} {
  set spine_bottom [expr {([lindex $die_size 1] - $spine_height) / 2}]
  set spine_top [expr {$spine_bottom + $spine_height}]
  set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$spine_bottom-$spine_top
  set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$spine_bottom-$spine_top
  set south_groups {}
  foreach port [get_ports $south_pins] {
    set region margin
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [get_full_name $port] -> direction chain]
        && $chain < 8 * $partition_chains} {
      set region [expr {($chain / $partition_chains) % 4 < 2 ? "columns01" : "columns23"}]
    }
    dict lappend south_groups $region $port
  }
  dict for {region ports} $south_groups {
    lassign [dict get $south_regions $region] left right
    set_io_pin_constraint -pin_names $ports -region bottom:$left-$right
  }
  place_pins -hor_layers $stream_layers -ver_layers $south_layers -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude bottom:$middle-[lindex $die_size 0] \
    -exclude left:0-$spine_bottom -exclude left:$spine_top-[lindex $die_size 1] \
    -exclude right:0-$spine_bottom -exclude right:$spine_top-[lindex $die_size 1]
} else {
  set_io_pin_constraint -pin_names [get_ports $west_pins] -region bottom:0-[expr {$middle - 1}]
  set_io_pin_constraint -pin_names [get_ports $east_pins] -region bottom:[expr {$middle + 1}]-[lindex $die_size 0]
  place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
}
