source flow/asap7.tcl
set level $::env(FIGURES_LEVEL)
source flow/$level.tcl

set reports $::env(FIGURES_REPORTS)
set utilization_limit $::env(FIGURES_UTILIZATION_LIMIT)
set slvt_limit $::env(FIGURES_SLVT_LIMIT)
set hold_area_limit 8.0
set eco_share 4.0
set eco_slew_ps 90.0
set eco_hold_slack_ps 4.0

proc judge {ok item text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $item  $text"
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Instances that the ECO would touch, with the reason
set touched {}
proc touch {name reason} {
  if {[dict exists $::touched $name] && [dict get $::touched $name] ne $reason} {
    set reason "slew hold"
  }
  dict set ::touched $name $reason
}

# LIBERTY AND DATABASE
if {[info exists partition_libs]} {
  set partition_libs [dict map {name file} $partition_libs {file join $::env(FIGURES_PARTITION_VIEWS) [file tail $file]}]
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  if {[info exists partition_libs]} {
    read_partition_liberty [dict get $partition_libs $corner] $corner
  }
}
read_db $::env(FIGURES_ODB)
set_thread_count 4

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set slvt 0
set holds 0
set kinds {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
    set kind logic
    foreach {pattern class} {hold* hold {clock_*} tree clkbuf* tree clkload* tree \
        place* repair wire* repair rebuffer* repair split* repair load_slew* repair \
        input* repair output* repair max_length* repair channel_repeater* repair} {
      if {[string match $pattern [$inst getName]]} {
        set kind $class
        break
      }
    }
    dict incr kinds $kind
  }
}
if {$cells == 0} {
  judge 0 cells "no standard cell in $::env(FIGURES_ODB)"
  exit 1
}

# CELL COUNT
# Cells as placed, by origin: synthesis and scan, clock tree, repair buffers and hold buffers
puts "info  cells  $cells standard cells: [join [lmap kind {logic tree repair hold} {format "%s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]}] {, }]"

# UTILIZATION
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [percent $used $core_area]
set detail "[format %.2f $utilization]% ([format %.1f $used] of [format %.1f $core_area] um2)"
if {$level eq "fae_bank"} {
  judge [expr {$utilization <= $utilization_limit}] utilization "$detail, limit $utilization_limit%"
} else {
  puts "info  utilization  $detail"
}

# SLVT SHARE
set slvt_share [percent $slvt $cells]
judge [expr {$slvt_share <= $slvt_limit}] slvt_share \
  "[format %.2f $slvt_share]% ($slvt of $cells standard cells), limit $slvt_limit%"

# HOLD BUFFERS
set hold_share [percent $hold_area $cell_area]
judge [expr {$hold_share < $hold_area_limit}] hold_buffer_area \
  "[format %.2f $hold_share]% ($holds buffers, [format %.1f $hold_area] of [format %.1f $cell_area] um2), limit under $hold_area_limit%"

# PARASITICS AND CONSTRAINTS
# ASAP7 has one RC set, so both corners read the same extraction. A database before
# routing gets the placement estimate instead.
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
if {$::env(FIGURES_SPEF) eq "placement"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FIGURES_SPEF)
  }
}

# Drivers that the extraction left out. One without a load, such as a dummy clock load's
# output or an unread input port, has nothing to time and is only counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counted 0
set listed 0
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count]} {
    incr counted $count
  } elseif {$name ne ""} {
    incr listed
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        if {[[$others next] is_load]} {
          incr loads
        }
      }
      $others finish
    }
    if {$loads || $pin eq "NULL"} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
}
set examples [expr {[llength $loaded] ? " ([lrange $loaded 0 2])" : ""}]
judge [expr {$counted == $listed && [llength $loaded] == 0}] annotation \
  "[llength $loaded] loaded drivers without parasitics$examples, $unloaded without a load, $listed of $counted listed"

# ECO FIGURES
# Data nets over the ECO's transition limit. The slow corner gives every net its worst
# slew, so the worst over both corners is the slow one's.
set slow_nets {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {[sta::is_clock $pin]} continue
  if {[get_property $pin slew_max] > $eco_slew_ps} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set slow_nets [get_full_name $net] 1
    }
  }
}
set slew_drivers 0

dict for {net_name unused} $slow_nets {
  set net [get_nets $net_name]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    touch [get_full_name [get_cells -of_objects $driver]] slew
    incr slew_drivers
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    touch [get_full_name $port] slew
    incr slew_drivers
  }
}

# Endpoints whose hold slack at the fast corner would fail with the ECO's larger
# uncertainty, that is short of it by the difference.
set path_limit 1000000
set paths [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_slack_ps \
  -group_path_count $path_limit -endpoint_path_count 1]
if {[llength $paths] >= $path_limit} {
  judge 0 eco_figures "more than $path_limit hold endpoints, not counted"
}
set hold_ends 0
foreach path $paths {
  set pin [$path pin]
  if {[$pin is_top_level_port]} {
    touch [get_full_name $pin] hold
  } else {
    touch [get_full_name [$pin instance]] hold
  }
  incr hold_ends
}

set eco_list [open $reports/eco_instances.txt w]
dict for {name reason} $touched {
  puts $eco_list "$name $reason"
}
close $eco_list
set touched_share [percent [dict size $touched] $cells]
puts "info  eco_figures  [dict size $touched] instances, [format %.2f $touched_share]% of $cells, budget $eco_share%:\
  [dict size $slow_nets] nets over $eco_slew_ps ps at SS with $slew_drivers drivers,\
  $hold_ends endpoints under $eco_hold_slack_ps ps of hold slack at FF, parasitics from $::env(FIGURES_SPEF)"

puts "done  $level"
