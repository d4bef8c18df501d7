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
