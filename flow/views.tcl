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

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
