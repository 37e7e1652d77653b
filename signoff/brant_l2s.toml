include = "signoff/brant_l2s.limits.toml"
design = "designs/brant_l2s.json"
# The top holds every partition, so its tools get three times the usual time
patience = 3

[files]
synth = "build/brant_l2s/synth.v"
odb = "build/brant_l2s/final.odb"
gds = "build/brant_l2s/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/brant_l2s.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/brant_l2s.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, chained by location after placement and reordered along the clock tree's leaves after it is built"

[[macro]]
name = "l2s_tag"
lef = "build/l2s_tag/l2s_tag.lef"
gds = "build/l2s_tag/final.gds"
lib = { slow = "build/l2s_tag/l2s_tag.ss.lib", typical = "build/l2s_tag/l2s_tag.tt.lib", fast = "build/l2s_tag/l2s_tag.ff.lib" }

[[macro]]
name = "l2s_bank"
lef = "build/l2s_bank/l2s_bank.lef"
gds = "build/l2s_bank/final.gds"
lib = { slow = "build/l2s_bank/l2s_bank.ss.lib", typical = "build/l2s_bank/l2s_bank.tt.lib", fast = "build/l2s_bank/l2s_bank.ff.lib" }
