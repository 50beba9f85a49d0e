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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
