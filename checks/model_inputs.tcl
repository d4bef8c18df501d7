source flow/asap7.tcl

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set reports $::env(MODEL_REPORTS)
set partition fae_bank
# The model may be off by at most a third of the 6 ps hold uncertainty, which the top
# keeps for the clock and not for the model.
set tolerance_ps 2.0
set supply_pins {VDD VSS}

set figures [open $reports/figures.txt a]
fconfigure $figures -buffering line

proc judge {ok item text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::figures "$verdict  $item $::corner  $text"
}

proc finish {} {
  puts $::figures "done  $::side $::corner"
  close $::figures
}

# Both sides are measured by this proc, on their own constraints. Clock-to-output
# arrivals are read first, before any input delay can launch a path to an output.
# Each input gets the view script's zero input delay, and its figures are taken from
# the worst path of any group: the setup figure is the period less the setup slack,
# the hold figure the negated hold slack.
# Arrival properties read before any timing update crash the tool, so one is forced first.
proc port_figures {file clock period inputs outputs} {
  set channel [open $file w]
  sta::find_timing
  foreach port $outputs {
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
      foreach {kind path_delay} {output_late max output_early min} {
        set arrival [get_property $pin arrival_${path_delay}_$transition]
        set value [expr {abs($arrival) < 1e6 ? [format %.4f $arrival] : "none"}]
        puts $channel "$kind $transition [get_full_name $port] $value"
      }
    }
  }

  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach transition {rise fall} {
      foreach {kind path_delay} {setup max hold min} {
        set paths [find_timing_paths -${transition}_from $port -path_delay $path_delay \
          -group_path_count 1 -sort_by_slack]
        set value none
        if {[llength $paths]} {
          set slack [get_property [lindex $paths 0] slack]
          set value [format %.4f [expr {$kind eq "setup" ? $period - $slack : -$slack}]]
        }
        puts $channel "$kind $transition [get_full_name $port] $value"
      }
    }
  }
  close $channel
}

# LIBERTY
suppress_msg 1212
foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}

if {$side eq "flat"} {
  # NETLIST
  read_verilog $::env(MODEL_BANK_NETLIST)
  link_design $partition

  # Taps, fill and decap have no Liberty. Any other cell without timing would cut paths.
  set unlinked {}
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr unlinked $master
    }
  }
  judge [expr {[dict size $unlinked] == 0}] link \
    "cells without timing: [expr {[dict size $unlinked] ? $unlinked : "none"}]"
  if {[dict size $unlinked]} {
    finish
    exit 1
  }

  # PARASITICS
  # Drivers without a load, such as the tree's dummy clock loads, are only counted.
  read_spef $::env(MODEL_BANK_SPEF)
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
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
  set examples [expr {[llength $loaded] ? " ([lrange $loaded 0 2])" : ""}]
  judge [expr {[llength $loaded] == 0}] annotation \
    "[llength $loaded] loaded drivers without parasitics$examples, $unloaded without a load"

  # CONSTRAINTS
  read_sdc $::env(MODEL_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set clock_ports [get_ports [lmap source [get_property $clock sources] {get_full_name $source}]]
  set inputs [delete_from_list [all_inputs] $clock_ports]
  set outputs [all_outputs]

  # READING OF THE MODEL
  # A wrapper with the partition's own ports, one instance of the model inside
  set buses {}
  set bus_directions {}
  set names {}
  set lines {}
  set connections {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set bus_directions $bus $direction
    } else {
      lappend names $name
      lappend lines " $direction $name;"
      lappend connections ".$name\($name\)"
    }
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
      judge 0 ports "bus $bus has gaps, bits $bits"
      finish
      exit 1
    }
    lappend names $bus
    lappend lines " [dict get $bus_directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set channel [open $reports/wrapper.v w]
  puts $channel "module ${partition}_reading ([join $names {, }]);"
  puts $channel [join $lines \n]
  puts $channel " $partition u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  set channel [open $reports/clock.txt w]
  puts $channel "[get_name $clock] [get_full_name $clock_ports] $period"
  close $channel

  # FIGURES
  port_figures $reports/flat.txt $clock $period $inputs $outputs
  puts $figures "info  flat $corner  [llength $inputs] inputs and [llength $outputs] outputs of the routed netlist"
  finish
  exit 0
}

# MODEL
# The model is read as the top reads it, alone in a wrapper. Its inputs get no driving
# cell, because the views' driving cell is already inside the arcs. The derates are the
# top's, which it applies to the clock-to-output arcs, and the outputs keep the views'
# 10 fF. The late library serves max analysis and the early one, *_min.lib, min analysis.
read_liberty -max $::env(MODEL_LIBERTY)
read_liberty -min $::env(MODEL_LIBERTY_MIN)
set cells [get_lib_cells -quiet */$partition]
if {[llength $cells] != 2} {
  judge 0 pins "[llength $cells] cells named $partition in the two libraries read, two expected"
  finish
  exit 1
}
set cells [lindex $cells 0]
read_verilog $reports/wrapper.v
link_design ${partition}_reading
set channel [open $reports/clock.txt]
lassign [read $channel] clock_name clock_port period
close $channel
create_clock -name $clock_name -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 10 [all_outputs]

# Every port of the wrapper must reach a model pin, and every model pin but the supplies
# a port.
set model [get_cells u_model]
set ports {}
set unmatched {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set ports $name 1
  set pin [$model find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL" || [get_full_name [$pin net]] ne $name} {
    lappend unmatched "$name (netlist only)"
  }
}
set supplies {}
foreach lib_pin [get_lib_pins -of_objects $cells] {
  if {[$lib_pin is_bus]} continue
  set name [get_name $lib_pin]
  if {[dict exists $ports $name]} continue
  if {$name in $supply_pins} {
    lappend supplies $name
  } else {
    lappend unmatched "$name (model only)"
  }
}
set examples [expr {[llength $unmatched] ? ", such as [lrange $unmatched 0 2]" : ""}]
judge [expr {[llength $unmatched] == 0}] pins \
  "[dict size $ports] ports of the netlist on the model [get_full_name $cells],\
  [llength $unmatched] unmatched$examples, supply pins [expr {[llength $supplies] ? $supplies : "none"}]"

set clock [get_clocks $clock_name]
set inputs [delete_from_list [all_inputs] [get_ports $clock_port]]
port_figures $reports/model.txt $clock $period $inputs [all_outputs]

# COMPARISON
# Differences are model minus flat. A figure missing on either side fails.
proc read_figures {file} {
  set figures {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line kind transition pin value
    dict set figures "$kind $transition $pin" $value
  }
  close $channel
  return $figures
}
set flat [read_figures $reports/flat.txt]
set modelled [read_figures $reports/model.txt]

set table {}
set unmatched {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
  set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  set model_value [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : "none"}]
  if {$flat_value eq "none" || $model_value eq "none"} {
    dict lappend unmatched [lindex $key 0] "[lindex $key 2] [lindex $key 1] (model $model_value, flat $flat_value)"
    continue
  }
  set difference [expr {$model_value - $flat_value}]
  lappend table [list {*}$key $model_value $flat_value $difference [expr {abs($difference)}]]
}
set table [lsort -real -decreasing -index 6 $table]

set report [open $reports/differences.rpt w]
puts $report "Model [file tail $::env(MODEL_LIBERTY)] against the flat netlist, corner $corner, model minus flat in ps\n"
puts $report [format "%-13s %-5s %-20s %11s %11s %9s" kind edge pin model flat difference]
foreach row $table {
  lassign $row kind transition pin model_value flat_value difference
  puts $report [format "%-13s %-5s %-20s %11.3f %11.3f %9.3f" $kind $transition $pin $model_value $flat_value $difference]
}
close $report

foreach kind {setup hold output_late output_early} {
  set rows [lsearch -all -inline -exact -index 0 $table $kind]
  set missing [expr {[dict exists $unmatched $kind] ? [dict get $unmatched $kind] : {}}]
  set pins [llength [lsort -unique [lmap row $rows {lindex $row 2}]]]
  if {[llength $rows] == 0} {
    judge 0 $kind "no pin compared, [llength $missing] figures unmatched"
    continue
  }
  lassign [lindex $rows 0] - transition pin - - difference magnitude
  set text "$pins pins, [llength $rows] arcs, worst [format %+.3f $difference] ps at $pin $transition, tolerance $tolerance_ps ps"
  if {[llength $missing]} {
    append text ", [llength $missing] unmatched such as [lindex $missing 0]"
  }
  judge [expr {$magnitude <= $tolerance_ps && [llength $missing] == 0}] $kind $text
}

finish
