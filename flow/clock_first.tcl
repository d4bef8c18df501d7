# CLOCK NETS FIRST
# A level's own trunk, H-tree and spine tree (the nets that match clock_first_nets in
# its settings) are routed ahead of every signal net, in the global and in the detailed
# route. In route-top-13 and route-top-14 the signal nets, routed together with them,
# took the clock band's M6 tracks east of the centre. The east H-tree then left the band
# past the supply via stacks, dropped to M4 and M5 beside them, and reached the east
# partition pins 20 to 36 ps later than the west ones at SS, which set the insertion
# delay and the skew of the whole clock.
#
# Global route stage: a session of its own (flow/clock_first_route.tcl) routes the
# clock nets alone, with every other net set aside, and writes their global routes.
# clock_first_close then closes each gcell that they take on a clock layer to the
# stage's global routes, so that the signal nets leave those tracks free. The stage's
# global routes run as before (the clock nets in them detour around their closed gcells,
# which only their estimated parasitics read), and clock_first_restore gives the clock
# nets back their own routes before the database is written.
#
# Detailed route stage: a session of its own (flow/clock_first_detail.tcl) routes the
# clock nets alone on their own global routes, since a router that has once seen the
# other nets set aside keeps them so (DRT-0218 on the next route of the session). The
# stage then routes every other net, while the router keeps the clock wires (a net with
# wires is only rerouted at a marker beside it).

proc clock_first_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[regexp $::clock_first_nets [$net getName]]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "clock first: no net matches '$::clock_first_nets'"
  }
  return $nets
}

proc clock_first_locations {nets} {
  set locations {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getMaster]]
    }
  }
  return $locations
}

# Runs the command with every net but the clock nets set aside (special nets are
# neither globally nor detailed routed), and restores them.
proc clock_first_alone {clock_nets command} {
  set block [ord::get_db_block]
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $clock_nets $net] < 0} {
      $net setSpecial
      lappend others $net
    }
  }
  set failed [catch {uplevel #0 $command} message options]
  foreach net $others {
    $net clearSpecial
  }
  if {$failed} {
    return -options $options $message
  }
  return [llength $others]
}

# One line a guide box: net, layer, via layer (or -), box in database units, congestion
proc clock_first_write {clock_nets file} {
  set channel [open $file w]
  set boxes 0
  foreach net $clock_nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      close $channel
      error "clock first: no global route for [$net getName]"
    }
    foreach guide $guides {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $channel [list [$net getName] [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      incr boxes
    }
  }
  close $channel
  puts "clock first: $boxes guide boxes of [llength $clock_nets] clock nets written to $file"
}

proc clock_first_read {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set guides {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 8} {
      close $channel
      error "clock first: unparsed line '$line' in $file"
    }
    lassign $line name layer via_layer xlo ylo xhi yhi congested
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      error "clock first: no net $name, which $file names"
    }
    lappend guides [list $net [$tech findLayer $layer] [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}] \
      [list $xlo $ylo $xhi $yhi] $congested]
  }
  close $channel
  return $guides
}

# Global route stage, before its global routes
proc clock_first_close {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set clock_nets [clock_first_nets $block]
  set guides [clock_first_read $file]
  set guided [lsort -unique [lmap guide $guides {lindex $guide 0}]]
  if {[llength $guided] != [llength $clock_nets]} {
    error "clock first: $file guides [llength $guided] nets, the design has [llength $clock_nets] clock nets"
  }

  # Each gcell that a clock route takes on a clock layer is closed on that layer. A
  # guide box covers whole gcells; it is shrunk by a tenth of its smaller side so that
  # the adjustment does not reach the next gcells.
  lassign [split $::clock_routing_layers -] low high
  set level_low [[$tech findLayer $low] getRoutingLevel]
  set level_high [[$tech findLayer $high] getRoutingLevel]
  set closed 0
  set lengths {}
  foreach guide $guides {
    lassign $guide net layer via_layer box
    set level [$layer getRoutingLevel]
    if {$level < $level_low || $level > $level_high} continue
    lassign $box xlo ylo xhi yhi
    set inset [expr {min($xhi - $xlo, $yhi - $ylo) / 10}]
    set region [lmap value [list [expr {$xlo + $inset}] [expr {$ylo + $inset}] [expr {$xhi - $inset}] [expr {$yhi - $inset}]] \
      {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer [$layer getName] -adjustment 1.0
    dict incr lengths [$layer getName] [expr {max($xhi - $xlo, $yhi - $ylo)}]
    incr closed
  }
  set text [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]}]
  puts "clock first: [llength $clock_nets] clock nets, $closed guide boxes closed to the global routes of this session ([join $text {, }])"

  # The clock nets' own cells are held in place from here on, since their routes are
  # fixed now: in route-top-15 the stage's legalization moved one of them beside a new
  # repair buffer.
  set held 0
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  puts "clock first: $held cells of the clock nets held in place (FIRM)"
  # and kept from the stage's repairs until their routes are given back
  set ::clock_first_cells {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend ::clock_first_cells [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells [lsort -unique $::clock_first_cells]]
  set ::clock_first_state [list $clock_nets [clock_first_locations $clock_nets] $guides]
}

proc clock_first_restore {} {
  lassign $::clock_first_state clock_nets locations guides
  dict for {name place} [clock_first_locations $clock_nets] {
    if {![dict exists $locations $name] || [dict get $locations $name] ne $place} {
      error "clock first: $name on a clock net moved or changed since the clock route"
    }
  }
  unset_dont_touch [get_cells [lsort -unique $::clock_first_cells]]
  foreach net $clock_nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  foreach guide $guides {
    lassign $guide net layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
  }
  puts "clock first: [llength $clock_nets] clock nets given back their own global routes ([llength $guides] guide boxes)"
}

# A net's wire as text: every path, junction, point and via in order
proc clock_first_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set text {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      lappend text path [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend text via [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend text via [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend text [$decoder getPoint]
    }
  }
  return $text
}

proc clock_first_detailed_route {args} {
  set block [ord::get_db_block]
  set clock_nets [clock_first_nets $block]
  foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} {
      error "clock first: [$net getName] is already routed"
    }
  }
  # The router reads the guides of the nets set aside too, and stops on them (DRT-0218,
  # a guide not connected to the design), so they are held apart meanwhile.
  set held {}
  foreach net [$block getNets] {
    if {[lsearch -exact $clock_nets $net] >= 0} continue
    foreach guide [$net getGuides] {
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
  }
  set failed [catch {clock_first_alone $clock_nets [list detailed_route {*}$args]} others options]
  foreach guide $held {
    lassign $guide net layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  if {$failed} {
    return -options $options $others
  }
  puts "clock first: [llength $held] guide boxes of the other nets held apart and given back"
  set markers [detailed_route_num_drvs]
  set unrouted [lmap net $clock_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  puts "clock first: [llength $clock_nets] clock nets detail routed alone ($others nets set aside), $markers markers"
  if {$markers > 0 || [llength $unrouted]} {
    error "clock first: the clock nets' own detailed route left $markers markers and [llength $unrouted] nets without wires"
  }
}

# One line a clock net: its name and its wire as text, written after the clock nets' own
# detailed route
proc clock_first_save_wires {file} {
  set channel [open $file w]
  foreach net [clock_first_nets [ord::get_db_block]] {
    if {[$net getWire] eq "NULL"} {
      close $channel
      error "clock first: [$net getName] has no wire"
    }
    puts $channel [list [$net getName] [clock_first_wire $net]]
  }
  close $channel
}

# Any later route may reroute a net with wires at a marker beside it, and a clock net
# rerouted among the signal nets may leave the band again. Each routed stage compares
# the clock nets' wires with their own route and names the nets that differ.
proc clock_first_compare_wires {file report} {
  set block [ord::get_db_block]
  set channel [open $file]
  set wires [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      close $channel
      error "clock first: unparsed line in $file"
    }
    dict set wires {*}$line
  }
  close $channel
  if {[dict size $wires] != [llength [clock_first_nets $block]]} {
    error "clock first: $file holds [dict size $wires] clock nets, the database [llength [clock_first_nets $block]]"
  }
  set changed {}
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [clock_first_wire $net] ne $wire} {
      lappend changed $name
    }
  }
  set channel [open $report w]
  puts $channel "clock nets rerouted since their own route: [llength $changed] of [dict size $wires]"
  foreach name $changed {
    puts $channel $name
  }
  close $channel
  puts "clock first: [llength $changed] of [dict size $wires] clock nets rerouted since their own route[expr {[llength $changed] ? ": $changed" : ""}]"
  return $changed
}
