source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries slow
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc constraints/$::env(LEVEL).func.sdc
set_thread_count $::env(NUM_THREADS)

# OUTLINE
lassign $die_size width height
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK BAND
# A level may keep rows out of a band along the die's centre line (clock_band_rows in its
# settings), so that its clock wires there meet no supply via stack.
if {[info exists clock_band_rows]} {
  set band_centre [expr {round($height / 2.0 * $dbu)}]
  set band_half [expr {round($clock_band_rows * $row_height * $dbu / 2.0)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $band_centre) < $band_half} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  if {$removed != $clock_band_rows} {
    error "clock band: removed $removed rows, expected $clock_band_rows"
  }
  puts "clock band: $removed rows removed about y = [expr {$band_centre / double($dbu)}] um"
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMS
if {[info exists sram_order]} {
  # West to east: a mirrored SRAM with its pins on its east edge, the channel, an
  # upright SRAM with its pins on its west edge; then the second pair the same way,
  # flush with the east edge of the core.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams [$inst getName]
    }
  }
  if {[llength $srams] != [llength $sram_order]} {
    error "found [llength $srams] instances of $sram_master, expected [llength $sram_order]: $srams"
  }

  set master [[ord::get_db] findMaster $sram_master]
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  set pair_width [expr {2 * $sram_width + $sram_channel}]

  # The bottom edge is a whole number of M4 pitches, so that the pins lie on tracks.
  set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
  set sram_bottom [expr {floor(($core_top - $sram_height) / $pin_pitch) * $pin_pitch}]
  set pair_left [list $core_left [expr {$core_right - $pair_width}]]
  set sram_left [list \
    [lindex $pair_left 0] [expr {[lindex $pair_left 0] + $sram_width + $sram_channel}] \
    [lindex $pair_left 1] [expr {[lindex $pair_left 1] + $sram_width + $sram_channel}]]
  set sram_orient {MY R0 MY R0}

  foreach pattern $sram_order left $sram_left orient $sram_orient {
    set matches [lsearch -all -inline -glob $srams $pattern]
    if {[llength $matches] != 1} {
      error "SRAM pattern $pattern matches [llength $matches] instances: $matches"
    }
    place_macro -macro_name [lindex $matches 0] -location [list $left $sram_bottom] -orientation $orient
    [$block findInst [lindex $matches 0]] setPlacementStatus FIRM
  }

  # Global placement keeps out of each pair's channel, so that the SRAM pins keep
  # their routing tracks. Repair buffers may still go there.
  foreach left [lmap pair $pair_left {expr {$pair + $sram_width}}] {
    create_blockage -soft -region [list $left $sram_bottom [expr {$left + $sram_channel}] $core_top]
  }
}

# PARTITIONS
# Placed by name, the north row in R0 against the north margin and the south row
# mirrored against the south margin. Routing on the partition's own layers is blocked
# over each of them except for a strip along the pin edge, where the abstract already
# blocks all but the pins.
if {[info exists partition_master]} {
  set master [[ord::get_db] findMaster $partition_master]
  set partition_width [expr {[$master getWidth] / double($dbu)}]
  set partition_height [expr {[$master getHeight] / double($dbu)}]
  set north_bottom [expr {$height - $edge_margin - $partition_height}]
  set pin_strip 1.0

  foreach row [list $north_row $south_row] orient {R0 MX} bottom [list $north_bottom $edge_margin] {
    foreach name $row column {0 1 2 3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no instance $name of $partition_master"
      }
      set left [expr {$edge_margin + $column * ($partition_width + $column_channel)}]
      place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
      $inst setPlacementStatus FIRM

      set box [$inst getBBox]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient eq "R0"} {
        set y0 [expr {$y0 + round($pin_strip * $dbu)}]
      } else {
        set y1 [expr {$y1 - round($pin_strip * $dbu)}]
      }
      foreach layer $partition_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
      }
    }
  }
}

# PINS
# The clock pin is fixed on the south edge, at the middle unless the level says
# otherwise, at the layer's least width and long enough for its least area.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length [expr {$pin_width * ceil([$layer getArea] / $pin_width / $pin_width)}]
set clock_x [expr {[info exists clock_pin_x] ? $clock_pin_x : $width / 2}]
place_pin -pin_name $clock_port -layer $pin_layer -force_to_die_boundary \
  -location [list $clock_x 0] -pin_size [list $pin_width $pin_length]

source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# SCAN FLOPS
# Plain flops become their scan twins with the scan enable on SE, and are stitched
# after placement. Synchronizer stages stay plain and off the chains.
set synchronizers {}
set channel [open $build/1_synth.synchronizers]
foreach line [split [read $channel] \n] {
  if {$line ne ""} { lappend synchronizers [lindex [split $line /] end] }
}
close $channel

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  if {[string map {\\ {}} $name] in $synchronizers} continue
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, synchronizer flops left plain: [llength $synchronizers]"

# OUTPUT
report_design_area
write_db $build/2_1_floorplan.odb
