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
lef = "build/ibuf_port/final_views/ibuf_port.lef"
gds = "build/ibuf_port/final.gds"
lib = { slow = "build/ibuf_port/final_views/ibuf_port_slow.lib", typical = "build/ibuf_port/final_views/ibuf_port_typical.lib", fast = "build/ibuf_port/final_views/ibuf_port_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_burst[0]", "ahb_burst[1]", "ahb_burst[2]", "ahb_prot[0]", "ahb_prot[1]", "ahb_prot[2]", "ahb_prot[3]", "ahb_trans[0]"]
reason = "AHB-Lite allows a slave to ignore HBURST, HPROT and whether a transfer is SEQ or NONSEQ, and this slave answers each transfer on its own"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORTS BEYOND THE LOCKED INTERFACES
# hresetn is timed like the AHB bus it resets. Scan pins are idle in the
# functional mode and get 320 ps against core_clk there. The rest (clocks
# and resets) take the south budget with the driver and load of the switch.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift every register runs on the 10 ns scan clock, and the tester
# changes inputs no sooner than 500 ps after its edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
