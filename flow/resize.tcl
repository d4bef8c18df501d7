source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
open_checkpoint 3_1_global_place slow
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# DESIGN REPAIR
repair_design -slew_margin $slew_margin_pct
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Sizing for timing can leave slow edges behind, so the electrical repair runs again.
repair_design -slew_margin $slew_margin_pct
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns

write_db $::env(BUILD)/3_2_resize.odb
