include = "signoff/fae_bank.limits.toml"
design = "designs/fae_bank.json"
patience = 2

[files]
synth = "build/fae_bank/1_synth.v"
odb = "build/fae_bank/6_final.odb"
gds = "build/fae_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_bank.shift.sdc"]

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
