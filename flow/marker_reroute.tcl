source flow/asap7.tcl
source flow/$::env(LEVEL).tcl

# MARKER NETS
# The signal nets named in a detailed route's markers lose their wires, so that
# flow/route_incremental.tcl routes them again in a new session on their global routes.
# A level's own clock nets and the supplies keep theirs. A marker without such a signal
# net cannot be repaired this way, and stops the stage.
read_db $::env(MARKER_DB).odb
set block [ord::get_db_block]
set kept {}
if {[info exists clock_first_nets]} {
  source flow/clock_first.tcl
  set kept [clock_first_nets $block]
}

proc marker_net {token} {
  set block [ord::get_db_block]
  if {[regexp {^(net|iterm|bterm):(.+)$} $token -> kind name]} {
    set name [string map {\\ {}} $name]
    switch $kind {
      net { set net [$block findNet $name] }
      iterm {
        set iterm [$block findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      bterm {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      }
    }
    if {$net eq "NULL"} {
      error "marker source $token is not in the database"
    }
    return $net
  }
  if {[regexp {^(inst|obs|blockage):} $token]} {
    return {}
  }
  set net [$block findNet [string map {\\ {}} $token]]
  if {$net eq "NULL"} {
    error "marker source $token is neither a net nor a known kind of object"
  }
  return $net
}

set channel [open $::env(MARKER_DRC)]
set report [read $channel]
close $channel
set lines [split [string trim $report] \n]
if {![llength $lines] || [llength $lines] % 3} {
  error "$::env(MARKER_DRC) is not a list of markers of three lines each"
}
set reroute {}
set count 0
foreach {kind sources box} $lines {
  if {![regexp {violation type: (.*)} $kind -> type] || ![regexp {srcs:(.*)} $sources -> names]
      || ![regexp {bbox = (.*)} $box -> where]} {
    error "unparsed marker in $::env(MARKER_DRC): $kind / $sources / $box"
  }
  incr count
  set nets {}
  foreach token $names {
    foreach net [marker_net $token] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $kept $net] >= 0} continue
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "marker $type at $where has no signal net to route again ($names)"
  }
  puts "marker $type at $where: [lmap net $nets {$net getName}]"
  lappend reroute {*}$nets
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$count markers: [llength $reroute] nets unrouted for a new route"
write_db $::env(ROUTE_START).odb
