include = "signoff/l2s_tag.limits.toml"
design = "designs/l2s_tag.json"

[files]
synth = "build/l2s_tag/synth.v"
odb = "build/l2s_tag/final.odb"
gds = "build/l2s_tag/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2s_tag.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2s_tag.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
