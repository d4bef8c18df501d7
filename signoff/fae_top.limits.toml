kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.006, 0.030]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.006, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.006, 0.030]

[[timing.clock]]
name = ["ts_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.006, 0.030]

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["exp_valid", "exp_data*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["exp_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.3                  # the top's share of 2%

[[goal]]
figure = "bench_uniform_records_per_cycle"
min = 0.8

[[goal]]
figure = "bench_repeat_records_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 233928                       # 684 x 342 um outline at RTL freeze, 2:1
