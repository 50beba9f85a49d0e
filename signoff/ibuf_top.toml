include = "signoff/ibuf_top.limits.toml"
design = "designs/ibuf_top.json"
patience = 4

[files]
synth = "build/ibuf_top/synth.v"
def = "build/ibuf_top/final.def"
gds = "build/ibuf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibuf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "ibuf_port"
lef = "build/ibuf_port/views/ibuf_port.lef"
gds = "build/ibuf_port/final.gds"
lib = { slow = "build/ibuf_port/views/ibuf_port_slow.lib", fast = "build/ibuf_port/views/ibuf_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
