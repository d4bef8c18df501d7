source flow/asap7.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set insertion_limit_ps 600.0
set skew_limit_ps 100.0

set figures [open $reports/figures.txt w]
fconfigure $figures -buffering line

proc judge {ok item text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::figures "$verdict  $item $::mode $::corner  $text"
}

# LIBERTY
foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fae_top

# Taps, fill and decap have no Liberty and stay black boxes. Any other black box, such
# as a partition whose module is missing, would cut its paths without a warning.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr unlinked $master
  }
}
set banks [get_cells u_bank*]
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
judge [expr {[dict size $unlinked] == 0}] link \
  "[llength $banks] partitions, [llength $srams] SRAMs, cells without timing: [expr {[dict size $unlinked] ? $unlinked : "none"}]"
if {[dict size $unlinked]} {
  close $figures
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# Drivers that the extraction left out. One without a load, such as a dummy clock load's
# output or an unread input port, has nothing to time and is only counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set report [open $reports/annotation.rpt w]
puts $report $text
close $report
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
}
set examples [expr {[llength $loaded] ? " ([lrange $loaded 0 2])" : ""}]
judge [expr {$counted == $listed && [llength $loaded] == 0}] annotation \
  "[llength $loaded] loaded drivers without parasitics$examples, $unloaded without a load, $listed of $counted listed"

# CONSTRAINTS
# The SRAM has a typical view only. Its 10% derate is set by the partition's own
# constraints, which a flat session does not read.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]

# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, which leaves
# every gated register without a clock in shift mode. The test enables are held at 0 at
# the gates instead, so the clock passes as it does through the open gate.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SETUP AND HOLD
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/hold.rpt

foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {$wns > 1e6} {
    judge 0 $check "no constrained path"
  } else {
    judge [expr {$wns >= 0}] $check "WNS [format %.1f $wns] ps TNS [format %.1f $tns] ps, $count endpoints failing"
  }
}

# CLOCK ARRIVALS
# Late arrivals of the rising edge at every register clock pin of clk, flat through the
# partitions. SRAM clock pins hang on a branch of their own and are listed apart.
set clock [get_clocks clk]
set arrivals [open $reports/clock_arrivals.txt w]
set registers {}
set memories {}
set unclocked {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked $name
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  puts $arrivals "[format %.1f $arrival] $name"
  if {[get_property [$pin instance] ref_name] eq $sram_master} {
    lappend memories [list $arrival $name]
  } else {
    lappend registers [list $arrival $name]
  }
}
close $arrivals
if {[llength $unclocked]} {
  judge 0 clock_arrival "[llength $unclocked] register clock pins without a clock arrival, such as [lindex $unclocked 0]"
}

if {[llength $registers] == 0} {
  judge 0 insertion_delay "no register clocked by clk"
  judge 0 skew "no register clocked by clk"
} else {
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  judge [expr {$latest <= $insertion_limit_ps}] insertion_delay \
    "[format %.1f $latest] ps at $latest_pin, limit $insertion_limit_ps ps, [llength $registers] registers"
  judge [expr {$skew <= $skew_limit_ps}] skew \
    "[format %.1f $skew] ps from $earliest_pin to $latest_pin, limit $skew_limit_ps ps"

  # Top registers against partition registers, which the top's tree is balanced to
  set top_sum 0.0
  set top_count 0
  set bank_sum 0.0
  set bank_count 0
  foreach register $registers {
    lassign $register arrival name
    if {[string match u_bank*/* $name]} {
      set bank_sum [expr {$bank_sum + $arrival}]
      incr bank_count
    } else {
      set top_sum [expr {$top_sum + $arrival}]
      incr top_count
    }
  }
  set top_mean [expr {$top_count ? $top_sum / $top_count : 0.0}]
  set bank_mean [expr {$bank_count ? $bank_sum / $bank_count : 0.0}]
  puts $figures "info  clock_balance $mode $corner  top registers [format %.1f $top_mean] ps ($top_count),\
    partition registers [format %.1f $bank_mean] ps ($bank_count)"
}

# PARTITION CLOCK PINS
# Each partition's clock pin, read at the leaf pins that its clock net reaches inside the
# partition, against the arrivals of that partition's registers and the latency that the
# partition's timing model gives the top's tree (max_clock_tree_path on the clock pin of
# the view at this corner).
set model_file $::env(FLAT_BANK_VIEWS)/fae_bank_$corner.lib
set model_latency {}
if {[file readable $model_file]} {
  set channel [open $model_file]
  set text [read $channel]
  close $channel
  if {[regexp {pin\("?clk"?\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} \
         $text -> value] && [regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    set model_latency [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
  }
}
if {$model_latency eq ""} {
  judge 0 partition_clock "no max_clock_tree_path on clk in $model_file"
}
foreach bank $banks {
  set name [get_full_name $bank]
  set pin_arrivals {}
  set clock_pin [sta::find_pin $name/clk]
  if {$clock_pin ne "NULL"} {
    set others [$clock_pin connected_pin_iterator]
    while {[$others has_next]} {
      set pin [$others next]
      if {![$pin is_leaf] || ![$pin is_load] || ![string match $name/* [get_full_name $pin]]} continue
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        lappend pin_arrivals [sta::time_sta_ui [$path arrival]]
      }
    }
    $others finish
  }
  set sum 0.0
  set count 0
  set latest 0.0
  foreach register $registers {
    lassign $register arrival register_name
    if {![string match $name/* $register_name]} continue
    set sum [expr {$sum + $arrival}]
    incr count
    set latest [expr {max($latest, $arrival)}]
  }
  if {[llength $pin_arrivals] == 0 || $count == 0} {
    judge 0 partition_clock "$name: [llength $pin_arrivals] clock pin loads and $count registers with an arrival"
    continue
  }
  set pin_arrival [tcl::mathfunc::max {*}$pin_arrivals]
  set mean [expr {$sum / $count}]
  set model_text [expr {$model_latency eq "" ? "none" : "[format %.1f $model_latency] ps"}]
  puts $figures "info  partition_clock $mode $corner  $name pin [format %.1f $pin_arrival] ps\
    ([llength $pin_arrivals] loads), registers [format %.1f [expr {$mean - $pin_arrival}]] ps (mean)\
    and [format %.1f [expr {$latest - $pin_arrival}]] ps (latest) behind it, model $model_text"
}

if {[llength $memories] == 0} {
  puts $figures "info  sram_clock $mode $corner  no SRAM clock pin on clk"
} else {
  set memories [lsort -real -index 0 $memories]
  puts $figures "info  sram_clock $mode $corner  [llength $memories] pins from [format %.1f [lindex $memories 0 0]]\
    to [format %.1f [lindex $memories end 0]] ps"
}

puts $figures "done  $mode $corner"
close $figures
