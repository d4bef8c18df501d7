read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PORTS
set ports {}
foreach name {clk ts_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  error "no clock port clk in [$block getName]"
}

# CELL KINDS
# The delay and SRAM branch names are matched ahead of the tree repeaters, whose
# clock_ prefix they share.
proc cell_kind {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  foreach {pattern kind} {
    {^(clock_delay|clock_gate_delay|clock_spine_delay|sram_clock_delay)_} delay
    {^sram_clock_} sram
    {^(clock_root|clock_ts_root)} root
    {^clock_htree_} htree
    {^clock_spine_} spine
    {^clock_} trunk
    {^clkbuf_} subtree
    {^clkload} load
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

# TREE TRACE
# Every net from the ports down to the register, SRAM and partition clock pins. The
# trace passes through buffers, inverters and the clock input of a clock gate only,
# so that a data pin on a clock net ends the branch. A net driven by the port or by a
# root, trunk or H-tree repeater is drawn as trunk, one of the spine tree as spine, and
# any other as leaf. A delay buffer keeps the class of the net that feeds it.
set classes [dict create]
set pending {}
foreach bterm $ports {
  dict set classes [$bterm getNet] trunk
  lappend pending [$bterm getNet]
}
set clock_cells [dict create]
set registers [dict create]
set macro_pins 0
set sink_masters [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name] || ([string match ICG* $master_name] && $pin eq "CLK")} {
      set kind [cell_kind $inst]
      dict set clock_cells [$inst getName] [list $inst $kind]
      switch $kind {
        root - trunk - htree { set class trunk }
        spine { set class spine }
        delay { set class [dict get $classes $net] }
        default { set class leaf }
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $classes $next]} {
          dict set classes $next $class
          lappend pending $next
        }
      }
    } elseif {[$master isBlock]} {
      incr macro_pins
      dict incr sink_masters $master_name
    } else {
      dict set registers [$inst getName] $inst
      dict incr sink_masters $master_name
    }
  }
}

set picture [open $::env(BUILD)/reports/6_final.clock.txt w]
set die [$block getDieArea]
puts $picture "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

# MACROS AND PORTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $picture "macro [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm $ports {
  set box [$bterm getBBox]
  puts $picture "port [$bterm getName] [$box xCenter] [$box yCenter]"
}

# CLOCK CELLS
set cell_counts [dict create]
foreach name [lsort [dict keys $clock_cells]] {
  lassign [dict get $clock_cells $name] inst kind
  dict incr cell_counts $kind
  set box [$inst getBBox]
  puts $picture "cell $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# REGISTERS
foreach name [lsort [dict keys $registers]] {
  set box [[dict get $registers $name] getBBox]
  puts $picture "register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

# ROUTED WIRES
# Each path of the decoded wire gives one segment between consecutive points.
set decoder [odb::dbWireDecoder]
set segment_counts [dict create trunk 0 spine 0 leaf 0]
set unrouted {}
dict for {net class} $classes {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $point ne $previous} {
        puts $picture "wire $class $layer [join $previous] [join $point]"
        dict incr segment_counts $class
      }
      set previous $point
    }
  }
}
close $picture

# SUMMARY
puts "clock nets [dict size $classes], unrouted [llength $unrouted]"
dict for {kind count} $cell_counts {
  puts "cells $kind $count"
}
puts "registers [dict size $registers], macro clock pins $macro_pins"
dict for {master count} $sink_masters {
  puts "sink $master $count"
}
dict for {class count} $segment_counts {
  puts "segments $class $count"
}
if {[llength $unrouted]} {
  puts "unrouted clock nets: [lrange $unrouted 0 9]"
}
if {[dict get $segment_counts trunk] == 0 || [dict get $segment_counts leaf] == 0} {
  error "clock tree of [$block getName] has no routed trunk or leaf wire"
}
