# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ts_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ts_clk}]

# MODE
# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_transition 90 [current_design]
set_max_transition 80 -clock_path [get_clocks {clk ts_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# Every signal between clk and ts_clk enters a two-flop synchronizer, or is a word
# that is held while its synchronized request is up and is taken two core cycles
# after it. The bound keeps each crossing within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
# The acknowledge into the time-sync synchronizer, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ts_clk]

# RESETS
# Both resets are asynchronous to their clocks and enter a two-flop synchronizer of
# their own domain, which the bound keeps within one core cycle of the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ts_rst_n]
set_false_path -hold -from [get_ports ts_rst_n]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ts_outside [at_mean_arrival ts_clk]

set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ts_outside 0 [get_ports ts_rst_n]

set_input_delay {*}$outside -max 5000 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 5000 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

set_output_delay {*}$outside -max 5000 [get_ports {exp_valid exp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {exp_valid exp_data*}]
set_input_delay {*}$outside -max 5000 [get_ports exp_ready]
set_input_delay {*}$outside -min 0 [get_ports exp_ready]

# The time-sync source launches on ts_clk.
set_input_delay {*}$ts_outside -max 5000 [get_ports {ts_tick ts_interval_id*}]
set_input_delay {*}$ts_outside -min 0 [get_ports {ts_tick ts_interval_id*}]

# The last chain shifts on ts_clk and the others on clk. Each side of a scan port
# gets half of its clock period.
set ts_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $ts_chain} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 5000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 5000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$ts_outside -max 5000 [get_ports "scan_in\[$ts_chain\]"]
set_input_delay {*}$ts_outside -min 0 [get_ports "scan_in\[$ts_chain\]"]
set_output_delay {*}$ts_outside -max 5000 [get_ports "scan_out\[$ts_chain\]"]
set_output_delay {*}$ts_outside -min 0 [get_ports "scan_out\[$ts_chain\]"]
