
set level    $::env(FAE_LEVEL)
set odb_file $::env(FAE_ODB)
set stage    $::env(FAE_STAGE)
set settings $::env(FAE_SETTINGS)

set failures 0
set checked 0

proc verdict {ok item detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "pass  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}

# RULES
set target_util_pct   53.0
set routed_util_tol   1.0
set growth_allowance  1.24
set max_chain_flops   1000
set bank_chains       12
set top_clk_chains    10
set sram_channel_um   20.0
set channel_tol_um    0.5
set clock_pin_tol_um  2.0
set top_margin_um     6.0
set top_channel_um    12.0
set top_spine_um      60.0
set max_layer(fae_bank)        M6
set max_layer(fae_top)         M7
set max_supply_layer(fae_bank) M6
set max_supply_layer(fae_top)  M9

# DATABASE
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_w  [expr {$die_x1 - $die_x0}]
set die_h  [expr {$die_y1 - $die_y0}]
puts "info  die [format %.3f $die_w] x [format %.3f $die_h] um"

# FLOW SETTINGS
# The settings file is plain Tcl that sets flow variables; only the routing layers are read here.
set fp [open $settings]
set settings_text [read $fp]
close $fp
set found_layer ""
if {[regexp -line {^\s*set\s+(?:::)?max_routing_layer\s+(\S+)} $settings_text -> found_layer]} {
  verdict [expr {$found_layer eq $max_layer($level)}] layers/settings "max_routing_layer $found_layer, rule $max_layer($level)"
} else {
  verdict 0 layers/settings "no max_routing_layer in $settings"
}

# ROUTING LAYERS IN THE DATABASE
set layer_rank {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_rank [$layer getName] [$layer getRoutingLevel]
  }
}
set signal_limit [dict get $layer_rank $max_layer($level)]
set supply_limit [dict get $layer_rank $max_supply_layer($level)]
set high_signal 0
set high_supply 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_limit} {
          incr high_supply
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
          set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } else {
          continue
        }
        if {[$layer getRoutingLevel] > $signal_limit} {
          incr high_signal
        }
      }
    }
  }
}
verdict [expr {$high_signal == 0}] layers/signal "$high_signal signal shapes above $max_layer($level)"
verdict [expr {$high_supply == 0}] layers/supply "$high_supply supply shapes above $max_supply_layer($level)"

# UTILIZATION
# Cells and taps and macros over the core, without fill or decap.
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
set util [expr {100.0 * $used / $core_area}]
if {$level eq "fae_bank"} {
  if {$stage eq "routed"} {
    verdict [expr {abs($util - $target_util_pct) <= $routed_util_tol}] utilization "[format %.2f $util]% routed, rule $target_util_pct +- $routed_util_tol"
  } else {
    set low [expr {$target_util_pct / $growth_allowance}]
    verdict [expr {$util <= $target_util_pct && $util >= $low}] utilization "[format %.2f $util]% placed, rule [format %.1f $low] to $target_util_pct"
  }
} else {
  puts "info  utilization [format %.2f $util]% (no rule at the top)"
}

# MACROS AND KEEP-OUTS
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Standard cells may not sit inside a macro's keep-out.
set halo_um 0.0
if {[regexp -line {^\s*set\s+(?:::)?macro_halo_um\s+(\S+)} $settings_text -> halo_um]} {
  verdict [expr {$halo_um > 0}] keepout/settings "macro_halo_um $halo_um"
} else {
  verdict 0 keepout/settings "no macro_halo_um in $settings"
}
set intruders 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  set kx0 [expr {$mx0 - $halo_um}]
  set ky0 [expr {$my0 - $halo_um}]
  set kx1 [expr {$mx1 + $halo_um}]
  set ky1 [expr {$my1 + $halo_um}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[string match "TAPCELL*" [$master getName]] || [$master getType] eq "ENDCAP" || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      incr intruders
      if {$intruders <= 5} {
        puts "info  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keepout/cells "$intruders cells inside macro keep-outs"

if {$level eq "fae_bank"} {
  # Four SRAMs on the north edge, in two pairs whose pin edges face a shared channel.
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      lappend srams $macro
    }
  }
  verdict [expr {[llength $srams] == 4}] macros/count "[llength $srams] fakeram_256x128"
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set west_pins {}
  set east_pins {}
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    verdict [expr {abs($y1 - $core_y1) <= 1.0}] macros/north/[$sram getName] "top edge at [format %.3f $y1], core top [format %.3f $core_y1]"
    # The pins are on the master's west edge; R0 and MX keep them west, MY and R180 put them east.
    set orient [$sram getOrient]
    if {$orient eq "R0" || $orient eq "MX"} {
      lappend west_pins [list $x0 $x1 [$sram getName]]
    } elseif {$orient eq "MY" || $orient eq "R180"} {
      lappend east_pins [list $x0 $x1 [$sram getName]]
    } else {
      verdict 0 macros/orient/[$sram getName] "orientation $orient"
    }
  }
  set pairs 0
  foreach east $east_pins {
    lassign $east ex0 ex1 ename
    foreach west $west_pins {
      lassign $west wx0 wx1 wname
      set gap [expr {$wx0 - $ex1}]
      if {abs($gap - $sram_channel_um) <= $channel_tol_um} {
        incr pairs
        puts "info  pair $ename | $wname, channel [format %.3f $gap] um"
      }
    }
  }
  verdict [expr {$pairs == 2}] macros/pairs "$pairs pairs facing a $sram_channel_um um channel"
} else {
  # Partitions in two rows of four around the spine, pin edges facing it.
  set bank_w 0
  set bank_h 0
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst [$block findInst u_bank$bank]
    if {$inst eq "NULL"} {
      verdict 0 macros/u_bank$bank "not found"
      continue
    }
    set bank_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set bank_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set column [expr {$bank % 4}]
    set want_orient [expr {$bank < 4 ? "R0" : "MX"}]
    set want_x [expr {$die_x0 + $top_margin_um + $column * ($bank_w + $top_channel_um)}]
    set want_y [expr {$bank < 4 ? $die_y1 - $top_margin_um - $bank_h : $die_y0 + $top_margin_um}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set ok [expr {[$inst getOrient] eq $want_orient && abs($x0 - $want_x) <= 0.5 && abs($y0 - $want_y) <= 0.5}]
    verdict $ok macros/u_bank$bank "[$inst getOrient] at [format %.3f $x0] [format %.3f $y0], rule $want_orient at [format %.3f $want_x] [format %.3f $want_y]"
  }
  set spine [expr {$die_h - 2 * $top_margin_um - 2 * $bank_h}]
  verdict [expr {abs($spine - $top_spine_um) <= 0.5}] floorplan/spine "[format %.3f $spine] um"
  set width_rule [expr {2 * $top_margin_um + 4 * $bank_w + 3 * $top_channel_um}]
  verdict [expr {abs($die_w - $width_rule) <= 0.5 && abs($die_w - 2 * $die_h) <= 0.5}] floorplan/outline "[format %.3f $die_w] x [format %.3f $die_h] um, rule 2:1 with $top_channel_um um channels"
}

# MACRO LEGALITY
# Every macro is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid_dbu [expr {max(1, int(round([$tech getManufacturingGrid])))}]
set illegal 0
set core_box [box_um $core]
lassign $core_box cx0 cy0 cx1 cy1
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  lassign [$macro getLocation] lx ly
  set status [$macro getPlacementStatus]
  set problems {}
  if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    lappend problems "status $status"
  }
  if {$x0 < $cx0 - 0.001 || $y0 < $cy0 - 0.001 || $x1 > $cx1 + 0.001 || $y1 > $cy1 + 0.001} {
    lappend problems "outside the core"
  }
  if {$lx % $grid_dbu != 0 || $ly % $grid_dbu != 0} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 0.001 && $x1 > $ox0 + 0.001 && $y0 < $oy1 - 0.001 && $y1 > $oy0 + 0.001} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    incr illegal
    puts "info  [$macro getName]: [join $problems {, }]"
  }
}
verdict [expr {$illegal == 0}] macros/legal "$illegal of [llength $macros] macros illegal"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "info  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
verdict [expr {$unconnected == 0}] supply/pins "$unconnected supply pins unconnected"
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  set ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
  verdict $ok supply/grid/[$net getName] [expr {$ok ? "connected" : [string range $message 0 120]}]
}

# PIN SIDES
proc pin_center {bterm} {
  global dbu
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return {}
}

proc pin_side {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east]
  set best 1e9
  set side ""
  foreach {distance name} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set center [pin_center $bterm]
  if {$center eq ""} {
    incr unplaced
    continue
  }
  lassign $center x y
  set side [pin_side $x $y]
  if {$level eq "fae_bank"} {
    set ok [expr {$side eq "south"}]
    if {$name eq "clk"} {
      set mid [expr {($die_x0 + $die_x1) / 2.0}]
      verdict [expr {$ok && abs($x - $mid) <= $clock_pin_tol_um}] pins/clk "at [format %.3f $x] on $side, middle [format %.3f $mid]"
    }
  } else {
    set spine_y0 [expr {$die_y0 + $top_margin_um + $bank_h}]
    set spine_y1 [expr {$spine_y0 + $top_spine_um}]
    set in_spine [expr {$y >= $spine_y0 && $y <= $spine_y1}]
    if {[string match rec_* $name]} {
      set ok [expr {$side eq "west" && $in_spine}]
    } elseif {[string match exp_* $name]} {
      set ok [expr {$side eq "east" && $in_spine}]
    } elseif {$name eq "clk"} {
      set ok [expr {$side eq "south" && $x <= $die_x0 + 0.1 * $die_w}]
      verdict $ok pins/clk "at [format %.3f $x] [format %.3f $y] on $side"
    } else {
      set ok [expr {$side eq "south" && $x <= $die_x0 + $die_w / 2.0}]
    }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "info  pin $name at [format %.3f $x] [format %.3f $y] on $side"
    }
  }
}
verdict [expr {$unplaced == 0}] pins/placed "$unplaced pins without a shape"
verdict [expr {$misplaced == 0}] pins/sides "$misplaced pins off their side"

# SCAN CHAINS
# Follows each chain from its scan_in port. On each net the one scan input (SI) is the next
# link; only a net with no scan input is followed through a buffer or inverter.
proc chain_next {net} {
  set flops {}
  set passes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" $master] && $pin eq "SI"} {
      lappend flops $inst
    } elseif {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master]} {
      lappend passes $inst
    }
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  # A buffer or inverter continues the chain when a few more of them lead to a scan
  # input or a scan output. At the top a scan input passes its port buffer, the channel
  # repeaters and the routed repair's wire buffers, nine in all in route-top-9.
  set continuing {}
  foreach pass $passes {
    if {[leads_on [output_net $pass] 24]} {
      lappend continuing $pass
    }
  }
  if {[llength $flops] == 0 && [llength $continuing] == 1} {
    return [list pass [lindex $continuing 0]]
  }
  return {}
}

proc leads_on {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master]} {
      if {[leads_on [output_net $inst] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

if {$level eq "fae_bank"} {
  set chains $bank_chains
  set first_chain 0
} else {
  set chains [expr {$top_clk_chains + 1}]
  set first_chain [expr {8 * $bank_chains}]
}
set on_chain {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    verdict 0 chains/$chain "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set end ""
  set steps 0
  array unset visited
  while {$net ne "NULL" && $steps < 200000} {
    incr steps
    foreach out_bterm [$net getBTerms] {
      if {[$out_bterm getIoType] eq "OUTPUT"} {
        set end [$out_bterm getName]
      }
    }
    if {$end ne ""} {
      break
    }
    set next [chain_next $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    if {[info exists visited([$inst getName])]} {
      break
    }
    set visited([$inst getName]) 1
    if {$kind eq "flop"} {
      incr flops
      dict set on_chain [$inst getName] $chain
    }
    set net [output_net $inst]
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $flops > 0 && $flops <= $max_chain_flops}]
  verdict $ok chains/$chain "$flops flops, ends at [expr {$end eq {} ? {nothing} : $end}]"
}

# Every flop is a scan flop on a chain, except the synchronizer stages that synthesis
# listed, which stay plain flops off the chains.
set synchronizer_file [file join [file dirname $odb_file] 1_synth.synchronizers]
if {[info exists ::env(FAE_SYNCHRONIZERS)]} {
  set synchronizer_file $::env(FAE_SYNCHRONIZERS)
}
set synchronizers {}
if {[file exists $synchronizer_file]} {
  set fp [open $synchronizer_file]
  foreach line [split [read $fp] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      regsub {^[^/]*/} $line {} line
      dict set synchronizers [string map {\\ {}} $line] 1
    }
  }
  close $fp
  verdict 1 chains/synchronizers "[dict size $synchronizers] synchronizer flops listed"
} else {
  verdict 0 chains/synchronizers "no $synchronizer_file"
}
set off_chain 0
set plain_flops 0
set synchronizer_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set synchronizer [dict exists $synchronizers [string map {\\ {}} $name]]
  if {[string match "DFF*" $master]} {
    if {!$synchronizer} {
      incr plain_flops
      if {$plain_flops <= 5} {
        puts "info  plain flop $name ($master)"
      }
    }
  } elseif {[string match "SDF*" $master]} {
    if {$synchronizer} {
      incr synchronizer_scan
      puts "info  synchronizer flop $name is a scan flop"
    } elseif {![dict exists $on_chain $name]} {
      incr off_chain
      if {$off_chain <= 5} {
        puts "info  scan flop $name on no chain"
      }
    }
  }
}
verdict [expr {$plain_flops == 0}] chains/plain "$plain_flops flops without scan"
verdict [expr {$synchronizer_scan == 0}] chains/synchronizer_scan "$synchronizer_scan synchronizer flops made scan flops"
verdict [expr {$off_chain == 0}] chains/coverage "$off_chain scan flops off the chains"

# BASE COMPARISON
# An ECO database (FAE_BASE_ODB names its base) keeps the base's macros, outline and pins
# exactly. Macros are compared here rather than by sign-off's frozen placement, which
# would also hold every standard cell that the ECO moves.
if {[info exists ::env(FAE_BASE_ODB)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(FAE_BASE_ODB)
  set base_block [[$base_db getChip] getBlock]

  proc macro_state {block} {
    set state {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      }
    }
    return $state
  }
  set base_macros [macro_state $base_block]
  set eco_macros [macro_state $block]
  set differing {}
  dict for {name was} $base_macros {
    if {![dict exists $eco_macros $name]} {
      lappend differing "$name missing"
    } elseif {[dict get $eco_macros $name] ne $was} {
      lappend differing "$name [dict get $eco_macros $name], base $was"
    }
  }
  dict for {name now} $eco_macros {
    if {![dict exists $base_macros $name]} {
      lappend differing "$name added"
    }
  }
  foreach line [lrange $differing 0 4] {
    puts "info  $line"
  }
  verdict [expr {[dict size $base_macros] > 0 && ![llength $differing]}] base/macros \
    "[llength $differing] of [dict size $base_macros] macros differ from $::env(FAE_BASE_ODB)"

  set outline_same [expr {[box_um [$base_block getDieArea]] eq [box_um $die] && [box_um [$base_block getCoreArea]] eq [box_um $core]}]
  verdict $outline_same base/outline "die [box_um $die], core [box_um $core]"

  proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
  }
  set base_pins [pin_shapes $base_block]
  set eco_pins [pin_shapes $block]
  set moved_pins {}
  dict for {name boxes} $base_pins {
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $boxes} {
      lappend moved_pins $name
    }
  }
  dict for {name boxes} $eco_pins {
    if {![dict exists $base_pins $name]} {
      lappend moved_pins $name
    }
  }
  verdict [expr {![llength $moved_pins]}] base/pins \
    "[llength $moved_pins] of [dict size $base_pins] pins with other shapes[expr {[llength $moved_pins] ? " ([lrange $moved_pins 0 4])" : ""}]"
}

puts "floorplan rules: $checked checked, $failures failed"
if {$failures > 0} {
  exit 1
}
