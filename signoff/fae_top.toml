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

[[macro]]
name = "fae_bank"
lef = "build/fae_bank/views/fae_bank.lef"
gds = "build/fae_bank/6_final.gds"
lib = { slow = "build/fae_bank/views/fae_bank_slow.lib", fast = "build/fae_bank/views/fae_bank_fast.lib", typical = "build/fae_bank/views/fae_bank_typical.lib" }
