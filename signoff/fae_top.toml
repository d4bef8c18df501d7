include = "signoff/fae_top.limits.toml"
design = "designs/fae_top.json"
patience = 4

[files]
synth = "build/fae_top/1_synth.v"
odb = "build/fae_top/6_final.odb"
gds = "build/fae_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Asynchronous resets are bounded by set_max_delay from the pin.
[[timing.port]]
name = ["rst_n", "ts_rst_n"]
input_ns = [0.0, 0.0]

# Time-sync inputs take half the time-sync period outside.
[[timing.port]]
name = ["ts_tick", "ts_interval_id*"]
modes = ["func"]
input_ns = [0.0, 3.2]

# Scan data moves only in the shift mode; in func mode the ports keep a short bound.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fae_bank"
lef = "build/fae_bank/views/fae_bank.lef"
gds = "build/fae_bank/6_final.gds"
lib = { slow = "build/fae_bank/views/fae_bank_slow.lib", fast = "build/fae_bank/views/fae_bank_fast.lib", typical = "build/fae_bank/views/fae_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
