include = "signoff/fae_bank.limits.toml"
name = "fae_bank-eco"
design = "designs/fae_bank.json"
patience = 2

# -D eco_build=build judges the base's database by the ECO's targets.
[vars]
eco_build = "build/eco"

# The ECO's netlist is proved equal to the base's synthesized netlist.
[files]
synth = "build/fae_bank/1_synth.v"
odb = "$eco_build/fae_bank/6_final.odb"
gds = "$eco_build/fae_bank/6_final.gds"

[frozen]
start = "build/fae_bank/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO revision repairs the routed base with SRAM placement, outline, pins and clock tree frozen"

# ECO figures: hold uncertainty 10 ps, data transition 90 ps in the constraints
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[mode]]
name = "func"
sdc = ["constraints/fae_bank.eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_bank.eco.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Partition ports are registered at the pins and keep 70% of the period outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
