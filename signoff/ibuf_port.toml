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
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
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

# CROSSINGS
# The receive FIFO's pointers cross between rx_clk and core_clk in Gray code
# through two-flop synchronizers, and its words are read only after the
# write pointer has crossed.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.rd_gray", "u_ingress.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "the receive reset, released by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset, released by a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry[*].entry_q"]
to = ["u_ingress.u_fifo.rd_data"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["u_ingress.u_fifo.g_entry[*].entry_q"]
to = ["scan_out"]
reason = "the scan chain through the FIFO words, idle while scan_en is 0; shift mode clocks every register with scan_clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide and every partition register field lies in bits 15 to 0"
