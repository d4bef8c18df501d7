kind = "block"
kit = "asap7"
cells = 46000                      # twice the planned 23,000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.006, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.006, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.7                  # the partition's share of 2%

[power]
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "die_area_um2"
max = 21465                        # 159 x 135 um outline at RTL freeze, 53% utilization
