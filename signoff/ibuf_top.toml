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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.core_ack", "u_ahb.core_busy", "u_ahb.rst_n_q"]
reason = "the AHB handshake (request one way, busy and acknowledge back) and the core domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "request fields, held while the request is high and read in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_rdata", "u_ahb.core_err"]
reason = "the core's answer, written only when a request is taken or answered and never in reset, so held from before the acknowledge rises until the next request, across a core reset too, and read in the hclk domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
reason = "the core reset, released at the top by its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["ports_ready*", "port_release*"]
reason = "the core reset clears the registers that hold the partitions in reset; the first one's input, the buffer manager's build flag, is cleared by the synchronized reset and stays low until the 131st core_clk edge after core_rst_n rises, and each partition's release register loads the first one, so every clear is removed while its register would load zero"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "port_release*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "each partition releases its resets through its own reset synchronizers, one in each domain, which the partition's own sign-off checks; its core reset pin takes its own release register, which holds it until the free lists are built, and core_rst_n in test modes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs of the partitions' chains, idle while scan_en is 0; shift mode clocks every register with scan_clk"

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

[[retimed]]
registers = ["u_bufmgr.u_scheduler.slot_read*", "u_bufmgr.u_scheduler.slot_beat*", "u_bufmgr.u_scheduler.slot_port*"]
reason = "the scheduler's slot registers slot_read, slot_beat and slot_port are packed ranges that start at slot 3 inside arrays of banks, and synthesis names their bits by the declared index while the check's reading of the RTL does not, so none of them finds its partner; the equivalence checker proves the routed netlist equal to the RTL (make lec)"
