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

# The tag's memory, for the slice's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, chained by location after placement and reordered along the clock tree's leaves after it is built"

# Scan ports pass through the top
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.665]
output_ns = [0.0, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
