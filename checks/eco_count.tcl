source flow/asap7.tcl
set level $::env(ECO_COUNT_LEVEL)
source flow/$level.tcl
set budget_pct 4.0

proc judge {ok item text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $item  $text"
}

proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] ", "][expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}])"
}

# BASE DATABASE
# The base is read with its timer, which finds the clock network. The ECO database is
# read into a second database and compared by name.
read_libraries slow
read_db $::env(ECO_COUNT_BASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_COUNT_SDC)
set_propagated_clock [all_clocks]
set_thread_count 4
set base [ord::get_db_block]

set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_COUNT_ODB)
set eco [[$eco_db getChip] getBlock]

# Instances without fill, which the ECO places anew, by master, place and status
proc instances {block} {
  set state {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$master isBlock]]
  }
  return $state
}
set before [instances $base]
set after [instances $eco]
if {![dict size $before] || ![dict size $after]} {
  judge 0 touched "no instance in [expr {[dict size $before] ? $::env(ECO_COUNT_ODB) : $::env(ECO_COUNT_BASE)}]"
  exit 1
}

# TOUCHED INSTANCES
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name now} $after {
  if {![dict exists $before $name]} {
    dict lappend changes added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    dict lappend changes resized $name
  } elseif {[lrange [dict get $before $name] 1 3] ne [lrange $now 1 3]} {
    dict lappend changes moved $name
  }
}
dict for {name was} $before {
  if {![dict exists $after $name]} {
    dict lappend changes removed $name
  }
}
set touched 0
set parts {}
dict for {kind names} $changes {
  incr touched [llength $names]
  lappend parts "[llength $names] $kind"
}
set share [expr {100.0 * $touched / [dict size $before]}]
judge [expr {$share <= $budget_pct}] touched \
  "$touched of [dict size $before] instances ([format %.2f $share]%, budget $budget_pct%): [join $parts ", "]"

# CLOCK NETWORK
# Every net that a clock reaches in the base, and every instance on it, drivers and
# sinks, must be in the ECO database with the same pins, master and place.
set clock_nets {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
    dict set clock_nets [[sta::sta_to_db_net [$pin net]] getName] 1
  }
}
if {![dict size $clock_nets]} {
  judge 0 clock_network "no clock net found in $::env(ECO_COUNT_BASE)"
  exit 1
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

set net_changes {}
set cell_changes {}
set wire_changes {}
set clock_insts {}
dict for {name unused} $clock_nets {
  set was [$base findNet $name]
  set now [$eco findNet $name]
  if {$now eq "NULL" || [connections $was] ne [connections $now]} {
    lappend net_changes $name
    continue
  }
  if {[wire_shape $was] ne [wire_shape $now]} {
    lappend wire_changes $name
  }
  foreach iterm [$was getITerms] {
    dict set clock_insts [[$iterm getInst] getName] 1
  }
}
dict for {name unused} $clock_insts {
  if {![dict exists $after $name] || [lrange [dict get $before $name] 0 3] ne [lrange [dict get $after $name] 0 3]} {
    lappend cell_changes $name
  }
}
judge [expr {![llength $net_changes] && ![llength $cell_changes]}] clock_network \
  "[llength $net_changes] of [dict size $clock_nets] clock nets with other pins[examples $net_changes],\
  [llength $cell_changes] of [dict size $clock_insts] clock cells and sinks changed or moved[examples $cell_changes]"
# The detailed router may rip up and route again a clock net's wire beside the repairs,
# which sign-off's frozen clock tree (cells, places, sinks) allows, so it is counted only.
puts "info  clock_wires  [llength $wire_changes] of [dict size $clock_nets] clock nets with other wires\
  (length or count of wire elements)[examples $wire_changes]"

# MACROS
set macro_changes {}
set macros 0
dict for {name was} $before {
  if {![lindex $was end]} continue
  incr macros
  if {![dict exists $after $name] || [dict get $after $name] ne $was} {
    lappend macro_changes $name
  }
}
judge [expr {$macros > 0 && ![llength $macro_changes]}] macros \
  "[llength $macro_changes] of $macros macros with another master, place, orientation or status[examples $macro_changes]"

# LISTING
set listing [open $::env(ECO_COUNT_REPORTS)/touched.txt w]
dict for {kind names} $changes {
  foreach name $names {
    puts $listing "$kind $name"
  }
}
close $listing
puts "done  $level"
