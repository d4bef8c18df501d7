source flow/asap7.tcl

set scope $::env(TRANSITION_SCOPE)
set mode $::env(TRANSITION_MODE)
set corner $::env(TRANSITION_CORNER)
set reports $::env(TRANSITION_REPORTS)
set partition_master fae_bank
set limit_ps 80.0
set listed_pins 20

set figures [open $reports/figures.txt w]
fconfigure $figures -buffering line

proc judge {ok item text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::figures "$verdict  $item $::scope $::mode $::corner  $text"
}

# LIBERTY
foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}
if {$scope eq "fae_top"} {
  read_liberty $::env(TRANSITION_PARTITION_LIB)
}

# NETLISTS
if {$scope ne "fae_top"} {
  read_verilog $::env(TRANSITION_BANK_NETLIST)
}
if {$scope ne "fae_bank"} {
  read_verilog $::env(TRANSITION_TOP_NETLIST)
}
link_design [expr {$scope eq "fae_bank" ? "fae_bank" : "fae_top"}]

# Taps, fill and decap have no Liberty and stay black boxes. Any other black box, such
# as a partition whose module is missing, would drop the clock nets behind it.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr unlinked $master
  }
}
set banks [get_cells -quiet u_bank*]
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]
judge [expr {[dict size $unlinked] == 0}] link \
  "[llength $banks] partitions, [llength $srams] SRAMs, cells without timing: [expr {[dict size $unlinked] ? $unlinked : "none"}]"
if {[dict size $unlinked]} {
  close $figures
  exit 1
}

# PARASITICS
if {$scope eq "fae_bank"} {
  read_spef $::env(TRANSITION_BANK_SPEF)
} else {
  read_spef $::env(TRANSITION_TOP_SPEF)
}
if {$scope eq "flat"} {
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(TRANSITION_BANK_SPEF)
  }
}

# Drivers that the extraction left out. One without a load has nothing to drive and is
# only counted.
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
# The clock gates' test enables stay as the mode sets them. Unlike the arrivals of flat
# timing, transitions pass a gate whose test enable is held at 1.
read_sdc $::env(TRANSITION_SDC)
set_propagated_clock [all_clocks]
sta::find_delays

# CLOCK NETWORK
# Every net is walked from the clock sources, through buffers, inverters and the clock
# pins of clock gates, and through any other cell whose output the tool counts in the
# clock network. Every leaf pin and port on a walked net is judged, driver and loads,
# and one that the tool leaves out of its clock network fails.
proc net_pins {driver} {
  set pins [list $driver]
  set others [$driver connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $driver && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend pins $other
    }
  }
  $others finish
  return $pins
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  set side [expr {[$pin is_load] ? "input" : "output"}]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return "buffer $side"
  } elseif {[get_property [$pin instance] is_clock_gate]} {
    return [expr {$side eq "output" || [get_property $pin is_clock] ? "gate $side" : "other"}]
  } elseif {[$cell name] eq $::sram_master} {
    return SRAM
  } elseif {[$cell name] eq $::partition_master} {
    return partition
  } elseif {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

set missing {}
foreach name [expr {$scope eq "fae_bank" ? "clk" : "clk ts_clk"}] {
  if {[llength [get_clocks -quiet $name]] == 0} {
    lappend missing $name
  }
}

set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[$clock sources]
}
set drivers {}
set kinds {}
set outside {}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  if {[dict exists $drivers $driver]} continue
  set pins [net_pins $driver]
  dict set drivers $driver $pins
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      lappend outside $pin
    }
    set kind [pin_kind $pin]
    dict set kinds $pin $kind
    if {$pin eq $driver || ![$pin is_load] || [$pin is_top_level_port]} continue
    set iterator [[$pin instance] pin_iterator]
    while {[$iterator has_next]} {
      set output [$iterator next]
      if {[get_property $output direction] ne "output" || [$output net] eq "NULL"} continue
      if {$kind in {"buffer input" "gate input"} || [sta::is_clock $output]} {
        lappend queue $output
      }
    }
    $iterator finish
  }
}

# TRANSITIONS
# The worse of the rising and falling transition at every pin
set judged {}
set unslewed {}
set over 0
dict for {driver pins} $drivers {
  set net [expr {[$driver is_top_level_port] ? [get_full_name $driver] : [get_full_name [$driver net]]}]
  foreach pin $pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise <= 0 || $fall <= 0} {
      lappend unslewed $pin
      continue
    }
    set worst [expr {max($rise, $fall)}]
    if {$worst > $limit_ps} {
      incr over
    }
    lappend judged [list $worst $rise $fall [get_full_name $pin] [dict get $kinds $pin] $net]
  }
}
set judged [lsort -real -decreasing -index 0 $judged]

set report [open $reports/worst_pins.rpt w]
puts $report "Clock net pins of $scope, mode $mode, corner $corner, limit $limit_ps ps\n"
puts $report [format "%8s %8s %8s  %-13s  %s" worst rise fall kind "pin (net)"]
foreach entry [lrange $judged 0 $listed_pins-1] {
  lassign $entry worst rise fall name kind net
  puts $report [format "%8.1f %8.1f %8.1f  %-13s  %s (%s)" $worst $rise $fall $kind $name $net]
}
puts $report ""
puts $report [format "%-13s %8s %8s" kind pins worst]
set summary {}
foreach kind {port "buffer output" "buffer input" "gate output" "gate input" register SRAM partition other} {
  set members [lsearch -all -inline -exact -index 4 $judged $kind]
  if {[llength $members] == 0} continue
  puts $report [format "%-13s %8d %8.1f" $kind [llength $members] [lindex $members 0 0]]
  lappend summary "$kind [llength $members] ([format %.1f [lindex $members 0 0]] ps)"
}
close $report

puts $figures "info  clock_pins $scope $mode $corner  [expr {[llength $summary] ? [join $summary {, }] : "none"}]"
if {[llength $outside]} {
  judge 0 clock_network "[llength $outside] pins on clock nets outside the tool's clock network, such as [get_full_name [lindex $outside 0]]"
}
if {[llength $missing]} {
  judge 0 clock_transition "no clock [join $missing { or }] in the constraints"
} elseif {[llength $unslewed]} {
  judge 0 clock_transition "[llength $unslewed] pins without a transition, such as [get_full_name [lindex $unslewed 0]]"
} elseif {[llength $judged] == 0} {
  judge 0 clock_transition "no clock pin found"
} else {
  lassign [lindex $judged 0] worst rise fall name
  judge [expr {$over == 0}] clock_transition "worst [format %.1f $worst] ps at $name, limit $limit_ps ps,\
    [llength $judged] pins on [dict size $drivers] nets, $over over the limit"
}

puts $figures "done  $scope $mode $corner"
close $figures
