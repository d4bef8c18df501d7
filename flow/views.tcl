source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set build $::env(BUILD)
set views $build/views
set views_sdc constraints/$::env(LEVEL).views.sdc

# HAND-OFF
# The hand-off writes its views into a folder of its own, from its revision's views SDC,
# and a top's models there read the partition's hand-off models of the same revision.
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
if {[info exists ::env(VIEWS_SDC)]} {
  set views_sdc $::env(VIEWS_SDC)
}
if {[info exists ::env(PARTITION_VIEWS)] && [info exists partition_libs]} {
  set partition_libs [dict map {name file} $partition_libs {file join $::env(PARTITION_VIEWS) [file tail $file]}]
}

# One corner a session, because with several corners loaded the timing model takes
# the slow clock-to-output at every corner.
read_libraries $corner
set source $::env(VIEW_SOURCE)
read_db $build/$source.odb
read_sdc $views_sdc
set_propagated_clock [all_clocks]
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# OUTPUT ARRIVALS
# The clock-to-output arrivals of this session, early and late with the views' derates,
# read before any input delay can launch a path to an output, and before the model is
# written: read after write_timing_model, they were up to 9.5 ps earlier on route-bank-5
# than in a session that reads them alone. write_timing_model gives each output one arc,
# from the late arrival, which the top derates again both ways: on
# route-bank-5 the top then read the early arrival up to 15.5 ps late at SS (7.1 ps at
# FF), which hides hold misses, and the late one up to 2.0 ps early. Each arc is shifted
# below (OUTPUT ARCS) so that the top's derates give this session's arrivals, in two
# libraries: the late one for max analysis and the early one, *_min.lib, for min.
set output_arrivals {}
sta::find_timing
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    foreach side {max min} {
      set arrival [get_property $pin arrival_${side}_$transition]
      if {abs($arrival) < 1e6} {
        dict set output_arrivals [get_full_name $port] $side $transition $arrival
      }
    }
  }
}

# TIMING MODEL
set model $views/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $model

# INPUT CHECKS
# write_timing_model takes no derate into its setup and hold arcs, so they read the paths
# inside the partition at their nominal delays. In route-bank-2 the lane inputs were then
# 19 ps optimistic for setup at SS and 11 ps for hold at FF against flat timing. Each
# input's arcs are rewritten from the derated checks of this session, with the input
# delay at zero: the setup arc is the period less the setup slack, the hold arc the
# negated hold slack.
# Only the arcs of the core clock are rewritten. A top's time-sync inputs keep the
# model's own arcs, and the crossings between the clocks are bounded apart.
set clock [get_clocks clk]
set clock_source [get_full_name [lindex [get_property $clock sources] 0]]
set period [get_property $clock period]
set inputs [delete_from_list [all_inputs] [get_ports $clock_source]]
if {[info exists ts_clock_port]} {
  set inputs [delete_from_list $inputs [get_ports $ts_clock_port]]
}
set_input_delay 0 -clock $clock $inputs
set checks {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {kind side} {setup_rising max hold_rising min} {
      set path [lindex [find_timing_paths -${transition}_from $port -to $clock -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      dict set checks $name $kind $transition [expr {$kind eq "setup_rising" ? $period - $slack : -$slack}]
    }
  }
}

set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set pin ""
set kind ""
set related ""
set transition ""
set rewritten 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set kind ""
    set related ""
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set kind [expr {$type in {setup_rising hold_rising} && $related eq $clock_source ? $type : ""}]
  } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> transition template]} {
    if {$template ne "scalar"} {
      error "$model: $pin $kind $transition has the table $template, only scalar arcs are rewritten"
    }
  } elseif {$kind ne "" && $transition ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    if {![dict exists $checks $pin $kind $transition]} {
      error "$model: $pin has a $kind $transition arc but no derated path in this session"
    }
    set line "$head[format %.5f [dict get $checks $pin $kind $transition]]$tail"
    incr rewritten
    set transition ""
  }
  lappend output $line
}
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
puts "input checks: $rewritten arcs rewritten on [dict size $checks] inputs"
if {$rewritten == 0} {
  error "$model: no setup or hold arc rewritten"
}

# OUTPUT ARCS
# Each clock-to-output table is shifted so that its value at the views' load (10 fF and
# the pin's own capacitance, as the top reads it) is the late arrival over the top's
# late cell derate, and in the min library the early arrival over its early derate.
# The views' and the top's derates are read from the views SDC, which carries the top's.
set load 10.0
proc sdc_derate {sdc side} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s+-cell_delay\\s*$" $text]
  if {[llength $found] != 2} {
    error "$sdc: [expr {[llength $found] / 2}] design-wide -$side -cell_delay derates, one expected"
  }
  return [lindex $found 1]
}
set late_derate [sdc_derate $views_sdc late]
set early_derate [sdc_derate $views_sdc early]
proc table_value {index values load} {
  set xs [split [string map {" " ""} $index] ,]
  set ys [split [string map {" " ""} $values] ,]
  if {[llength $xs] != [llength $ys] || [llength $xs] < 2} {
    error "table of [llength $xs] indices and [llength $ys] values"
  }
  set i 0
  while {$i < [llength $xs] - 2 && $load > [lindex $xs [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
proc shifted_values {values shift} {
  set result {}
  foreach value [split [string map {" " ""} $values] ,] {
    lappend result [format %.5f [expr {$value + $shift}]]
  }
  return [join $result ,]
}
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set pin ""
set pin_load $load
set arc 0
set table ""
set index ""
set late_lines {}
set early_lines {}
set shifted 0
set arcs_seen {}
set output_clocks {}
# Every clock's source port: the top's time-sync outputs have their arcs from ts_clk.
set clock_sources [lsort -unique [lmap each_clock [all_clocks] {get_full_name [lindex [get_property $each_clock sources] 0]}]]
foreach line $lines {
  set early_line $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set pin_load $load
    set arc 0
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
    set pin_load [expr {$load + $capacitance}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set arc 0
    set related ""
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set from_clock [expr {$type eq "rising_edge" && $related in $clock_sources}]
    set arc [expr {$from_clock && [dict exists $output_arrivals $pin]}]
    if {$from_clock && !$arc} {
      error "$model: $pin has a clock-to-output arc but no arrival in this session"
    }
    # The arrivals are read over all clocks, so they belong to the arc only where one
    # clock reaches the output.
    if {$arc && [dict exists $output_clocks $pin] && [dict get $output_clocks $pin] ne $related} {
      error "$model: $pin has clock-to-output arcs from [dict get $output_clocks $pin] and $related"
    }
    if {$arc} {
      dict set output_clocks $pin $related
    }
  } elseif {$arc && [regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
    set table $transition
    set index ""
  } elseif {$arc && $table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
  } elseif {$arc && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    if {$index eq ""} {
      error "$model: $pin cell_$table has values but no index"
    }
    if {![dict exists $output_arrivals $pin max $table] || ![dict exists $output_arrivals $pin min $table]} {
      error "$model: $pin cell_$table has no early or late $table arrival in this session"
    }
    set value [table_value $index $values $pin_load]
    set late_shift [expr {[dict get $output_arrivals $pin max $table] / $late_derate - $value}]
    set early_shift [expr {[dict get $output_arrivals $pin min $table] / $early_derate - $value}]
    set line "$head[shifted_values $values $late_shift]$tail"
    set early_line "$head[shifted_values $values $early_shift]$tail"
    dict set arcs_seen "$pin $table" 1
    incr shifted
    set table ""
  } elseif {[regexp {^(\s*library\s*\()([^)]*)(\).*)$} $line -> head name tail]} {
    set early_line "$head${name}_min$tail"
  }
  lappend late_lines $line
  lappend early_lines $early_line
}
foreach port [dict keys $output_arrivals] {
  foreach transition {rise fall} {
    if {![dict exists $arcs_seen "$port $transition"]} {
      error "$model: output $port has arrivals in this session but no cell_$transition arc from a clock"
    }
  }
}
set early_model [file rootname $model]_min.lib
foreach {file content} [list $model $late_lines $early_model $early_lines] {
  set channel [open $file w]
  puts -nonewline $channel [join $content \n]
  close $channel
}
puts "output arcs: $shifted tables shifted on [dict size $output_arrivals] outputs, late derate $late_derate, early derate $early_derate"
if {$shifted == 0} {
  error "$model: no clock-to-output arc shifted"
}

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
