# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ELECTRICAL
set_max_transition 90 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port is registered at its pin and gets at most 30% of the period inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lanes [get_ports {rst_n bank_id* upd_valid* upd_bank* upd_set* upd_key* upd_level* upd_op* upd_pkts* upd_bytes* upd_tag* upd_mark*}]
set_input_delay {*}$outside -max 7000 $lanes
set_input_delay {*}$outside -min 0 $lanes
set_output_delay {*}$outside -max 7000 [get_ports upd_credit]
set_output_delay {*}$outside -min 0 [get_ports upd_credit]

set_input_delay {*}$outside -max 7000 [get_ports bex_credit]
set_input_delay {*}$outside -min 0 [get_ports bex_credit]
set_output_delay {*}$outside -max 7000 [get_ports {bex_valid bex_data*}]
set_output_delay {*}$outside -min 0 [get_ports {bex_valid bex_data*}]

set_input_delay {*}$outside -max 7000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 7000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
