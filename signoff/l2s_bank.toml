include = "signoff/l2s_bank.limits.toml"
design = "designs/l2s_bank.json"

[files]
synth = "build/l2s_bank/synth.v"
odb = "build/l2s_bank/final.odb"
gds = "build/l2s_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2s_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2s_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
