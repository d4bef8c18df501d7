source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
open_checkpoint 2_1_floorplan slow

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2, vertical M5 straps that also cross the SRAMs, and
# horizontal M6 straps that are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap5 width] -spacing [dict get $strap5 spacing] \
  -pitch [dict get $strap5 pitch] -offset [dict get $strap5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap6 width] -spacing [dict get $strap6 spacing] \
  -pitch [dict get $strap6 pitch] -offset [dict get $strap6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply stripes run east-west on M4 and are joined to the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/2_2_pdn.odb
