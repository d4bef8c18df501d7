source flow/asap7.tcl
set level fae_top
source flow/$level.tcl
set build $::env(TRUNK_BUILD)
set partition_views $::env(TRUNK_PARTITION_VIEWS)

# SESSION
define_corners slow
source $kit/liberty_suppressions.tcl
foreach lib [concat [cell_libraries slow {L R SL}] $macro_libs] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $partition_views/fae_bank_slow.lib
read_db $build/6_final.odb
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRE LENGTH BY LAYER
# The decoder's points are summed per layer. A via keeps the last point and changes
# the layer; a new path or junction starts from its first point.
proc layer_lengths {wire} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer none
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    }
  }
  return $lengths
}

# TRUNK NETS
# The nets that the trunk, root and tap buffers of each clock drive
foreach {label pattern} {ts_trunk clock_ts_* core_trunk clock_trunk_* core_root clock_root* htree clock_htree_*} {
  set totals {}
  set nets 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      incr nets
      dict for {layer length} [layer_lengths [$net getWire]] {
        dict incr totals $layer $length
      }
    }
  }
  set text [lmap layer [lsort [dict keys $totals]] {format "%s %.1f" $layer [expr {[dict get $totals $layer] / double($dbu)}]}]
  puts "layers $label: $nets nets, um by layer: [join $text {, }]"
}

# LATENCY
# Late rising arrival at SS at every register clock pin of each clock, after one timing
# update, since the arrival query does not start one
sta::find_timing
foreach name {clk ts_clk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  if {![llength $arrivals]} {
    puts "latency $name: no register clock pin"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "latency %s: %d register clock pins of the top (partition models included), %.1f to %.1f ps, mean %.1f ps at SS" $name [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

# PARTITION CLOCK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fae_bank"} continue
  set pin [get_pins [$inst getName]/clk]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  puts [format "partition pin %s/clk: %.1f ps at SS" [$inst getName] [sta::time_sta_ui [$path arrival]]]
}
