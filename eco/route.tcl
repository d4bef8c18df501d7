source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source eco/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports
set round $::env(ECO_ROUND)

read_libraries slow
read_db $build/eco_${round}_start.odb
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# DETAILED ROUTE
# The router can rip up the wire of an untouched net next to the repairs and then find
# one of its pins without an access point (DRT-1231). The nets of those pins then lose
# their wires as well, the start database is written again, and the stage exits with
# status 3, so that make runs it once more. A second route in the same session kept
# the stopped run's markers and never cleared them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set route [list detailed_route -output_drc $reports/eco_${round}_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
  set stranded [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]]
  if {$message ne "DRT-1231" || ![llength $stranded]} {
    error "detailed route stopped: $message"
  }
  foreach pin $stranded {
    set wire [[[$block findITerm $pin] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $build/eco_${round}_start.odb
  puts "detailed route stopped on [llength $stranded] pins without an access point, whose nets are unrouted for the next attempt: $stranded"
  exit 3
}

set markers [detailed_route_num_drvs]
puts "detailed route markers: $markers"
write_db $build/eco_${round}_route.odb
if {$markers > 0} {
  error "detailed route left $markers markers, see $reports/eco_${round}_route_drc.rpt"
}
