source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# SESSION
# The typical corner is loaded only for the clock slew, which is judged there.
set corners {slow typical fast}
define_corners {*}$corners
source $kit/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  read_partition_liberty [dict get $partition_libs $corner] $corner
}
read_db $build/3_place.odb
read_sdc constraints/$::env(LEVEL).func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc clock_buffer {name master location input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $input_net
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc define_clocks {{parasitics placement}} {
  read_sdc constraints/$::env(LEVEL).func.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
}

proc delay_chain {name loads stages} {
  set net [[lindex $loads 0] getNet]
  set insts {}
  foreach iterm $loads {
    lappend insts [$iterm getInst]
  }
  set location [centroid $insts]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [clock_buffer ${name}_$stage $::clock_delay_buffer $location $net]
  }
  move_loads $loads $net
}

proc port_location {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $::dbu}]]
}

# Repeated clock wire
# Buffers stand at equal steps along the path through the given points, the last at its
# end, and no step is longer than the repeater distance.
proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc clock_path {name points input_net {distance_um {}}} {
  if {$distance_um eq {}} {
    set distance_um $::clock_repeater_distance_um
  }
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / ($distance_um * double($::dbu)))))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set location [point_along $points [expr {$length * $stage / double($stages)}]]
    set net [clock_buffer ${name}_$stage $::clock_trunk_buffer $location $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Balanced tree over sinks
# Each sink is {location key}. The sinks are split in halves across their wider spread,
# and every half is reached from this node by a repeated path to its centroid, or to
# the sink itself at the last level. Returns {key net} for every sink.
proc sink_centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0 0]}]
    set y [expr {$y + [lindex $sink 0 1]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

proc balanced_tree {name location input_net sinks {distance_um {}}} {
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] child key
    return [list $key [clock_path $name [list $location [list [lindex $location 0] [lindex $child 1]] $child] $input_net $distance_um]]
  }
  set xs [lmap sink $sinks {lindex $sink 0 0}]
  set ys [lmap sink $sinks {lindex $sink 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set found {}
  set side 0
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    set child [sink_centroid $part]
    lassign $location x y
    # Along the split axis first, so that mirrored halves get equal paths
    set corner [expr {$axis == 0 ? [list [lindex $child 0] $y] : [list $x [lindex $child 1]]}]
    set net [clock_path ${name}$side [list $location $corner $child] $input_net $distance_um]
    if {[llength $part] == 1} {
      lappend found [lindex $part 0 1] $net
    } else {
      lappend found {*}[balanced_tree ${name}$side $child $net $part $distance_um]
    }
    incr side
  }
  return $found
}

# PARTITION LATENCY
# The partition's timing model gives its registers' latency behind the clock pin as the
# max_clock_tree_path of that pin. Views written before the partition had its tree
# carry zero there, and the setting from the partition's own tree run stands in.
proc model_latency {corner} {
  set channel [open [dict get $::partition_libs $corner]]
  set text [read $channel]
  close $channel
  set pattern {pin\("?PORT"?\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"}
  if {![regexp [string map [list PORT $::clock_port] $pattern] $text -> value]} {
    error "no max_clock_tree_path on $::clock_port in [dict get $::partition_libs $corner]"
  }
  regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit
  return [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
}

set partition_latency {}
foreach corner {slow fast} {
  set value [model_latency $corner]
  if {$value > 0} {
    dict set partition_latency $corner [list $value model]
  } else {
    dict set partition_latency $corner [list [dict get $partition_clock_latency_ps $corner] setting]
  }
  puts "partition latency $corner: [dict get $partition_latency $corner]"
}

# CLOCK SINKS
set partition_pins {}
set gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "found [llength $partition_pins] partition clock pins on $clock_port, expected 8"
}

# TRUNK
# A root buffer at the port drives the repeated trunk north to the spine's height and
# then east to the centroid of the partition clock pins, where the H-tree starts.
set trunk_nets {}
set root_location [port_location $clock_port]
set root_net [clock_buffer clock_root $clock_root_buffer $root_location $clock_net]
lappend trunk_nets $root_net

set pin_locations {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pin_locations [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre [sink_centroid [lmap location $pin_locations {list $location}]]
# The core trunk may take shorter steps than the H-tree (clock_trunk_repeater_distance_um).
set trunk_distance_um [expr {[info exists clock_trunk_repeater_distance_um] ? $clock_trunk_repeater_distance_um : $clock_repeater_distance_um}]
set trunk_net [clock_path clock_trunk_ [list $root_location [list [lindex $root_location 0] [lindex $centre 1]] $centre] $root_net $trunk_distance_um]

# H-TREE
# Each partition pin gets a leaf buffer of its own in the spine, just clear of the pin
# edge. Driving both pins of a column from the last node saved 12 ps at SS but left
# 61 ps of slew at the pins at typical.
set sinks {}
foreach iterm $partition_pins location $pin_locations {
  lassign $location x y
  set step [expr {int($clock_pin_offset_um * $dbu) * ($y < [lindex $centre 1] ? 1 : -1)}]
  lappend sinks [list [list $x [expr {$y + $step}]] [$iterm getName]]
}
set leaves [balanced_tree clock_htree_ $centre $trunk_net $sinks]
foreach iterm $partition_pins {
  move_loads [list $iterm] [dict get $leaves [$iterm getName]]
}

# GATE LEVEL
# Each clock gate is moved to the centre of its registers and resized, as in the
# partition. The spine is cut into slices across the core, and each slice gets one tap
# for its gates and one buffer for its ungated registers.
set core [$block getCoreArea]
set slice_width [expr {[$core dx] / double($clock_register_slices)}]
proc slice {location} {
  return [expr {min($::clock_register_slices - 1, int(([lindex $location 0] - [$::core xMin]) / $::slice_width))}]
}

set slices {}
foreach gate $gates {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  set location [centroid $registers]
  replace_cell [get_cells [$gate getName]] $clock_gate_cell
  $gate setLocation {*}$location
  dict lappend slices [slice $location] gate $gate
}
foreach iterm $ungated {
  dict lappend slices [slice [centroid [list [$iterm getInst]]]] register $iterm
}

# SPINE TREE
# The spine's registers are fed from the trunk's end by a tree of their own, so that a
# delay at its root can put them level with the partition registers.
set spine_root_net [clock_buffer clock_spine_root $clock_root_buffer $centre $trunk_net]
lappend trunk_nets $spine_root_net
set tap_sinks {}
dict for {index members} $slices {
  set insts {}
  foreach {kind member} $members {
    lappend insts [expr {$kind eq "gate" ? $member : [$member getInst]}]
  }
  lappend tap_sinks [list [centroid $insts] $index]
}
# The spine tree may take shorter steps than the trunk (clock_spine_repeater_distance_um),
# since its nets run along the spine beside the denser M7 straps.
set spine_distance_um [expr {[info exists clock_spine_repeater_distance_um] ? $clock_spine_repeater_distance_um : $clock_repeater_distance_um}]
set taps [balanced_tree clock_spine_ $centre $spine_root_net $tap_sinks $spine_distance_um]

set branches {}
set subtree_nets {}
dict for {index members} $slices {
  set tap_net [dict get $taps $index]
  set registers {}
  foreach {kind member} $members {
    if {$kind eq "gate"} {
      move_loads [list [$member findITerm CLK]] $tap_net
      lappend branches [$member findITerm CLK]
      lappend subtree_nets [[[$member findITerm GCLK] getNet] getName]
    } else {
      lappend registers $member
    }
  }
  if {[llength $registers]} {
    set location [centroid [lmap iterm $registers {$iterm getInst}]]
    set ungated_net [clock_buffer clock_ungated_$index $clock_tap_buffer $location $tap_net]
    move_loads $registers $ungated_net
    lappend branches [[$block findInst clock_ungated_$index] findITerm A]
    lappend subtree_nets [$ungated_net getName]
  }
}

# TIME-SYNC CLOCK
# A root buffer at the port and a repeated wire to its few registers
set ts_net [[$block findBTerm $ts_clock_port] getNet]
set ts_loads [$ts_net getITerms]
set ts_location [port_location $ts_clock_port]
set ts_root_net [clock_buffer clock_ts_root $clock_root_buffer $ts_location $ts_net]
lappend trunk_nets $ts_root_net
set ts_centre [centroid [lmap iterm $ts_loads {$iterm getInst}]]
set ts_tap_net [clock_path clock_ts_trunk_ [list $ts_location [list [lindex $ts_location 0] [lindex $ts_centre 1]] $ts_centre] \
  $ts_root_net $clock_ts_repeater_distance_um]
move_loads $ts_loads $ts_tap_net
lappend subtree_nets [$ts_tap_net getName]

# WIRE RULE
# The nets between the roots, repeaters and taps get a wide rule on the layers meant to
# carry them. The router can restrict layers only for all clock nets together, so the
# layers themselves are left to the routing stage.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_ndr_layers {
  set layer [$tech findLayer $name]
  lappend widths $name $clock_ndr_width_um
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SUBTREES
# Only the nets below the gates, the ungated buffers and the time-sync tap get a tree,
# so the trunk and both balanced trees stay as built.
clock_tree_synthesis -clk_nets [join $subtree_nets] -root_buf $clock_subtree_root_buffer \
  -buf_list $clock_buffers {*}$clock_tree_options

# COPIED TAPS
# The tree builder may copy a tap buffer whose sinks lie in two groups, and places the
# copy at the far group on the tap's own input net: in route-top-18 the time-sync tap's
# copy (clone_1_clock_ts_trunk__5) stood 119.7 um from its driver and reached 81.5 ps of
# clock transition at SS. Such a stretch gets repeaters at the trunk's step
# (clock_ts_repeater_distance_um for the time-sync trunk, clock_repeater_distance_um
# otherwise) and the clock wire rule.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clone_* $name]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact [lmap each $trunk_nets {$each getName}] [$net getName]] < 0} continue
  set distance_um [expr {[string match *clock_ts_* $name] ? $clock_ts_repeater_distance_um : $clock_repeater_distance_um}]
  set from [centroid [list [$driver getInst]]]
  set to [centroid [list $inst]]
  set corner [list [lindex $from 0] [lindex $to 1]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set steps [expr {int(ceil($length / ($distance_um * double($dbu))))}]
  if {$steps < 2} continue
  $input disconnect
  set stage_net $net
  for {set step 1} {$step < $steps} {incr step} {
    set location [point_along [list $from $corner $to] [expr {$length * $step / double($steps)}]]
    set stage_net [clock_buffer clock_copy_${step}_$name $clock_trunk_buffer $location $stage_net]
    assign_ndr -ndr clock_trunk -net [$stage_net getName]
  }
  $input connect $stage_net
  puts "copied tap $name: [expr {$steps - 1}] repeaters over [format %.1f [expr {$length / double($dbu)}]] um from [[$driver getInst] getName]"
}
detailed_placement

# BALANCE PARASITICS
# The balance is measured on a global route with the routing stage's layers and wire
# rule. A tree balanced on the placement estimate had spine registers up to 46 ps later
# than the partition registers at SS once it was routed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
define_clocks global_routing

# ARRIVALS
proc branch_registers {iterm} {
  set found {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend queue [$load getInst]
        } else {
          lappend found [$load getName]
        }
      }
    }
  }
  return $found
}

proc register_arrivals {} {
  lassign [::clock_arrival::measure $::clock_port] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_pin $pin] getName] [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return $arrivals
}

proc branch_means {corner} {
  set arrivals [register_arrivals]
  set means {}
  foreach branch $::branches {
    set times {}
    foreach name [branch_registers $branch] {
      if {[dict exists $arrivals $name]} {
        lappend times [dict get $arrivals $name $corner]
      }
    }
    dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc pin_arrival {pin corner} {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $::clock_port $corner]
  return [expr {$arrival * 1e12}]
}

proc partition_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm $::partition_pins {
    dict set found [$iterm getName] [pin_arrival [$iterm getName] $corner]
  }
  return $found
}

proc register_target {corner} {
  set arrivals [dict values [partition_arrivals $corner]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean + [lindex [dict get $::partition_latency $corner] 0]}]
}

# SPINE BALANCE
# Every branch is sized on its gap at SS, where the insertion delay is judged, against
# a target earlier than the partition registers by the routing offset in the settings.
# The spine tree's root takes the delay that the latest branch needs, and each branch
# then gets a chain of its own ahead of its gate or ungated buffer, measured again on
# each pass.
proc branch_gaps {} {
  set target [expr {[register_target slow] - $::clock_spine_route_offset_ps}]
  set gaps {}
  dict for {branch mean} [branch_means slow] {
    dict set gaps $branch [expr {$target - $mean}]
  }
  return $gaps
}

set step $clock_delay_step_ps
set gaps [branch_gaps]
set stages [expr {int([tcl::mathfunc::min {*}[dict values $gaps]] / $step)}]
puts "spine root: smallest gap [format %.1f [tcl::mathfunc::min {*}[dict values $gaps]]] ps at SS, $stages delay buffers"
if {$stages > 0} {
  delay_chain clock_spine_delay [list [[$block findInst clock_spine_root] findITerm A]] $stages
  detailed_placement
  global_route -congestion_iterations 100
  define_clocks global_routing
}

for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set added 0
  set index 0
  dict for {branch gap} [branch_gaps] {
    set stages [expr {round($gap / $step)}]
    if {$stages > 0} {
      delay_chain clock_delay_${pass}_[incr index] [list $branch] $stages
      incr added $stages
    }
  }
  puts "balance pass $pass: $added delay buffers on $index branches"
  if {!$added} break
  detailed_placement
  global_route -congestion_iterations 100
  define_clocks global_routing
}

set ::clock_tree_built 1
define_clocks global_routing
write_db $build/4_1_cts_tree.odb

# TREE REPORT
# Arrivals are on the global route of the last balance pass
set summary [open $reports/4_1_cts_tree.summary.txt w]
set branch_report [open $reports/4_1_cts_tree.branches.txt w]
lassign [::clock_arrival::measure $clock_port] name register_pins register_means
foreach corner {slow fast} {
  set pins [partition_arrivals $corner]
  set low [tcl::mathfunc::min {*}[dict values $pins]]
  set high [tcl::mathfunc::max {*}[dict values $pins]]
  set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  lassign [dict get $partition_latency $corner] latency source
  dict for {pin arrival} $pins {
    puts $summary [format "%s_partition_clock_ps %6.1f %s" $corner $arrival $pin]
  }
  puts $summary [format "%s_partition_clock_spread_ps %.1f" $corner [expr {$high - $low}]]
  puts $summary [format "%s_partition_latency_ps %.1f from %s" $corner $latency $source]

  set latencies {}
  dict for {pin times} $register_pins {
    lappend latencies [expr {[dict get $times $corner] * 1e12}]
  }
  set mean [expr {[dict get $register_means $corner] * 1e12}]
  set target [expr {$pin_mean + $latency}]
  set flat_low [expr {min([tcl::mathfunc::min {*}$latencies], $low + $latency)}]
  set flat_high [expr {max([tcl::mathfunc::max {*}$latencies], $high + $latency)}]
  puts $summary [format "%s_partition_register_mean_ps %.1f" $corner $target]
  puts $summary [format "%s_register_latency_ps min %.1f mean %.1f max %.1f" $corner \
    [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  puts $summary [format "%s_register_offset_ps mean %+.1f min %+.1f max %+.1f" $corner [expr {$mean - $target}] \
    [expr {[tcl::mathfunc::min {*}$latencies] - $target}] [expr {[tcl::mathfunc::max {*}$latencies] - $target}]]
  puts $summary [format "%s_flat_skew_ps %.1f" $corner [expr {$flat_high - $flat_low}]]
  puts $summary [format "%s_insertion_delay_max_ps %.1f" $corner $flat_high]

  dict for {branch mean} [branch_means $corner] {
    puts $branch_report [format "%s %-60s %6.1f %+6.1f" $corner [[$branch getInst] getName] $mean [expr {$mean - $target}]]
  }
}
close $branch_report

# Clock pin slews
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
}

set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
foreach corner $corners {
  set slews {}
  foreach pin [concat [all_registers -clock_pins] $gate_clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend slews [pin_slew $pin $corner]
    }
  }
  puts $summary [format "%s_register_clock_slew_max_ps %.1f over %d register and gate pins" $corner [tcl::mathfunc::max {*}$slews] [llength $slews]]
  foreach iterm $partition_pins {
    set slew [pin_slew [get_pins [$iterm getName]] $corner]
    puts $summary [format "%s_partition_clock_slew_ps %5.1f %s" $corner $slew [$iterm getName]]
  }
}

set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_|clkbuf|clkload)} [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts $summary "clock_tree_cells [tcl::mathop::+ {*}[dict values $counts]] $counts"
close $summary

report_clock_latency -scenes slow -digits 1 > $reports/4_1_cts_tree.latency.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/4_1_cts_tree.latency.rpt
