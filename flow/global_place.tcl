source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
open_checkpoint 2_2_pdn slow
set build $::env(BUILD)
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# A first pass without the ports places the logic, then the pins follow it and the
# timing- and routability-driven pass places everything again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# SDFH has only QN, so every stage inverts. The port is driven by an inverter after a
# chain of odd length and by a buffer otherwise, so that every chain returns at scan_out
# what entered at scan_in.
proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low until the chain is stitched.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by the tie cell of the RTL"
    }
    odb::dbInst_destroy $tie
  }

  set inverted [expr {[llength $order] % 2}]
  set master [[ord::get_db] findMaster [lindex {BUFx2_ASAP7_75t_L INVx2_ASAP7_75t_L} $inverted]]
  set driver [odb::dbInst_create $block $master scan_out_driver_$chain]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  set box [[lindex $order end] getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  puts $::report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] inverter $inverted"
  foreach inst $order {
    puts $::report "  [string map {\\ {}} [$inst getName]]"
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
set report [open $build/3_1_scan_chains.txt w]

if {![info exists scan_domains]} {
  # The flops are cut into vertical strips of equal count, one chain each. A chain
  # runs north through the west half of its strip and back south through the east
  # half, so both ends lie near the south edge.
  set scan_chains [llength [get_ports scan_in*]]
  if {$count > $scan_chains * $scan_chain_limit} {
    error "$count scan flops do not fit in $scan_chains chains of $scan_chain_limit"
  }
  set flops [lsort -integer -index 1 $flops]
  set first 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    stitch_chain $chain [lmap flop [concat $north $south] {lindex $flop 0}]
  }
} else {
  # Each clock domain has chains of its own. Its flops are sorted west to east and dealt
  # out in blocks of a few flops, so that every chain takes every 2N-th block: out east
  # through its first share and back west through its second, each block in north-south
  # order. Both ends then lie at the west end of the spine, nearest the scan pins, and no
  # link is longer than the widest stretch of the spine without flops.
  set domain_flops {}
  dict for {clock range} $scan_domains {
    dict set domain_flops $clock {}
  }
  foreach flop $flops {
    set clock_net [[[lindex $flop 0] findITerm CLK] getNet]
    set clock clk
    if {$clock_net eq [[$block findBTerm ts_clk] getNet]} {
      set clock ts_clk
    }
    dict lappend domain_flops $clock $flop
  }
  dict for {clock range} $scan_domains {
    lassign $range first_chain last_chain
    set domain [lsort -integer -index 1 [dict get $domain_flops $clock]]
    set scan_chains [expr {$last_chain - $first_chain + 1}]
    if {[llength $domain] > $scan_chains * $scan_chain_limit} {
      error "[llength $domain] $clock scan flops do not fit in $scan_chains chains of $scan_chain_limit"
    }
    set blocks {}
    if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
      # Each block holds flops of one clock net only (one clock gate's, or the ungated
      # ones), cut from that net's flops in west-to-east order, and the blocks are then
      # dealt in the order of their centres. A link then joins flops of two different
      # gates only between blocks.
      set groups {}
      foreach flop $domain {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
      }
      set centred {}
      dict for {net members} $groups {
        for {set first 0} {$first < [llength $members]} {incr first $scan_block} {
          set part [lrange $members $first [expr {$first + $scan_block - 1}]]
          set x [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 1}]] / double([llength $part])}]
          lappend centred [list $x $part]
        }
      }
      foreach entry [lsort -real -index 0 $centred] {
        lappend blocks [lindex $entry 1]
      }
      puts "scan $clock: [llength $blocks] blocks on [dict size $groups] clock nets"
    } else {
      for {set first 0} {$first < [llength $domain]} {incr first $scan_block} {
        lappend blocks [lrange $domain $first [expr {$first + $scan_block - 1}]]
      }
    }
    set outward [lrepeat $scan_chains {}]
    set back [lrepeat $scan_chains {}]
    set block_index 0
    foreach flops_in_block $blocks {
      set turn [expr {$block_index % (2 * $scan_chains)}]
      if {$turn < $scan_chains} {
        lset outward $turn [concat [lindex $outward $turn] [lsort -integer -index 2 $flops_in_block]]
      } else {
        set chain [expr {$turn - $scan_chains}]
        lset back $chain [concat [lsort -integer -decreasing -index 2 $flops_in_block] [lindex $back $chain]]
      }
      incr block_index
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set order [concat [lindex $outward $chain] [lindex $back $chain]]
      if {[llength $order] > $scan_chain_limit} {
        error "chain [expr {$first_chain + $chain}] has [llength $order] flops, more than $scan_chain_limit"
      }
      stitch_chain [expr {$first_chain + $chain}] [lmap flop $order {lindex $flop 0}]
    }
  }
}
close $report
puts "scan flops: $count"

# Pins move to the stitched chains.
source flow/pins.tcl

write_db $build/3_1_global_place.odb
