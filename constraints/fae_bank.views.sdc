# CLOCK
# No uncertainty here, because the top applies its own to the paths through the views.
create_clock -name clk -period 1000 [get_ports clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ELECTRICAL
# The clock port has no driving cell, because the model would add that cell's delay to
# every arc from the clock. The scan enable is left free, so the views keep the shift paths.
set_max_transition 120 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
