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

# The banks' memories, for the slice's bench
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, chained by location after placement and reordered along the clock tree's leaves after it is built"

# Set address and source from the top's issue mux
[[timing.port]]
name = "iss_source*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[2]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[3]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[4]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[5]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[6]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[7]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_addr[8]"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Issue mux selects
[[timing.port]]
name = "claim*"
modes = ["func"]
output_ns = [0.0, 0.715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stall"
modes = ["func"]
output_ns = [0.0, 0.715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[allow]]
what = "constant_output"
names = ["dec_wb_entry[2]", "dec_wb_entry[3]", "dec_wb_entry[7]", "dec_wb_entry[14]", "dec_wb_entry[15]",
    "epoch_floor[0]", "epoch_floor[1]", "epoch_floor[2]", "epoch_floor[3]", "epoch_floor[4]", "epoch_floor[5]"]
reason = "bank b's write-back entries are 3b to 3b+2, so some bits of each 4-bit entry number never change, and the epoch floor moves in quarters of the range, so its low six bits are always zero"
