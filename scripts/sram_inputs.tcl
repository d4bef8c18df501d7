source flow/asap7.tcl
set level fae_bank
source flow/$level.tcl
set odb $::env(SRAM_ODB)
set spef $::env(SRAM_SPEF)
set sdc $::env(SRAM_SDC)

# SESSION
define_corners slow fast
source $kit/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_thread_count 2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS AHEAD OF EACH SRAM INPUT
# A pin's chain is followed back through buffers and inverters whose names start with
# hold, the cells that the hold repair inserted.
proc hold_chain {pin} {
  set chain {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $cell]]} break
    lappend chain [get_full_name $cell]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return $chain
}

set pins 0
set buffered 0
set buffers 0
set area 0.0
set worst_setup {1e30 none}
set worst_hold {1e30 none}
set clock_lead {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    incr pins
    set chain [hold_chain $pin]
    if {[llength $chain]} {
      incr buffered
      incr buffers [llength $chain]
      foreach cell $chain {
        set master [[$block findInst $cell] getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      }
    }
    if {$setup < [lindex $worst_setup 0]} { set worst_setup [list $setup [get_full_name $pin]] }
    if {$hold < [lindex $worst_hold 0]} { set worst_hold [list $hold [get_full_name $pin]] }
  }
}

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

puts "sram inputs timed: $pins, with hold buffers ahead: $buffered"
puts "hold buffers ahead of sram inputs: $buffers, [format %.1f $area] um2, [format %.2f [expr {100.0 * $area / $cell_area}]]% of cell area [format %.1f $cell_area] um2"
puts "worst setup slack at an sram input: [format %.1f [lindex $worst_setup 0]] ps at [lindex $worst_setup 1]"
puts "worst hold slack at an sram input: [format %.1f [lindex $worst_hold 0]] ps at [lindex $worst_hold 1]"
