include = "signoff/ibuf_port.limits.toml"
design = "designs/ibuf_port.json"
patience = 3

[files]
synth = "build/ibuf_port/synth.v"
def = "build/ibuf_port/final.def"
gds = "build/ibuf_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibuf_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_port.sdc"]

# The partition is tested where it stands, in the top, whose SRAMs need
# their models here too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PARTITION BOUNDARY
# South pins keep 15 ps of the top's budget for its pin wire. Every other
# pin is registered inside and meets a transit register of the top, which
# takes 400 ps of the cycle and leaves the partition 240 ps.
[[timing.port]]
name = "link_credit_*"
modes = ["func"]
output_ns = [0.0, 0.275]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.030, 0.265]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
