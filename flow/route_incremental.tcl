source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set start $::env(ROUTE_START)
set result $::env(ROUTE_RESULT)
set drc_report $::env(ROUTE_DRC)

# INCREMENTAL ROUTE
# Detailed route of the nets without wires on a routed database: the nets of an ECO
# round's or the closing stage's changed cells, with the global routes that its session
# gave them. All other wires stay.
source flow/trunk_clearance.tcl
read_libraries slow
read_db $start.odb
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

set new_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend new_nets $net
  }
}
set unrouted [llength $new_nets]
puts "nets to route: $unrouted"
if {$unrouted == 0} {
  write_db $result.odb
  exit
}

# TRUNK LAYERS
# The router does not keep the kit's wide-wire spacing (0.072 um beside a 0.160 um wire
# on M6) to the trunk wires of the clock rule when it routes a net next to them on a
# routed database: eco-top-1 left 12 M6 spacings of 0.032 um between the clock spine and
# two rerouted data nets, which it did not report, and its own check on that database
# found none there either, with the spine's wires read back through DEF too. The new
# routes therefore keep off the rule's layers: each global route of a net without wires
# on one of those layers moves two layers down, to the next layer of the same direction.
if {[info exists clock_ndr_layers]} {
  set tech [ord::get_db_tech]
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set on_trunk [expr {[lsearch -exact $clock_ndr_layers [$layer getName]] >= 0}]
      set via_on_trunk [expr {$via_layer ne "NULL" && [lsearch -exact $clock_ndr_layers [$via_layer getName]] >= 0}]
      if {!$on_trunk && !$via_on_trunk} continue
      if {$on_trunk} {
        set layer [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 2}]]
      }
      if {$via_on_trunk} {
        set via_layer [$tech findRoutingLayer [expr {[$via_layer getRoutingLevel] - 2}]]
      }
      odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr moved
    }
  }
  puts "global routes moved off the trunk layers $clock_ndr_layers: $moved"

  # The guides alone did not keep every new net off the trunk layers: eco-top-2 jogged
  # one over the spine on M6, 0.032 um from a trunk wire. The new nets therefore also
  # take the rule of flow/trunk_clearance.tcl, and their wires on the trunk layers are
  # measured against the trunk after the route.
  puts "new nets given the trunk clearance rule: [trunk_clearance_rule $new_nets $clock_ndr_layers $clock_ndr_width_um]"
}

# The router can rip up the wire of an untouched net next to the new ones and then find
# one of its pins without an access point (DRT-1231). The nets of those pins then lose
# their wires as well, the start database is written again, and the session exits with
# status 3, so that make runs it once more. A second route in the same session kept the
# stopped run's markers and never cleared them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
  set stranded [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]]
  if {$message ne "DRT-1231" || ![llength $stranded]} {
    error "detailed route stopped: $message"
  }
  foreach pin $stranded {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "detailed route stopped on $pin, which the database does not hold"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $start.odb
  puts "detailed route stopped on [llength $stranded] pins without an access point, whose nets are unrouted for the next attempt: $stranded"
  exit 3
}

set markers [detailed_route_num_drvs]
puts "detailed route markers: $markers"
set clearance {}
if {[info exists clock_ndr_layers]} {
  set clearance [trunk_clearance_violations $new_nets $clock_ndr_layers $clock_ndr_width_um clock_trunk]
  foreach line $clearance {
    puts "trunk clearance: $line"
  }
  puts "trunk clearance: [llength $clearance] wires of the $unrouted new nets closer to a trunk wire than the table asks"
  # The rule is taken off again once the nets are routed: the repair's undo journal has
  # no support for a net's rule, and eco-top-3's second round stopped on it (ODB-0445)
  # when it buffered a net that the first round's route had given the rule.
  puts "trunk clearance rule taken off [trunk_clearance_release $new_nets] nets"
}
write_db $result.odb
if {$markers > 0} {
  puts "detailed route left $markers markers, see $drc_report"
  exit 4
}
if {[llength $clearance] > 0} {
  error "detailed route left [llength $clearance] wires closer to a trunk wire than the table asks"
}
