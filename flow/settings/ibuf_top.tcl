# FLOORPLAN
# Four partitions of 265.57 x 116.37 um with 10 um channels make a row of
# 1,092.3 um, centred. From south to north the die holds a 5 um margin, the
# partitions, a 40 um write channel, the 84 um macro row and a 54 um north
# band, 299.6 um in all, and the width is four times that. The write channel
# and the pin channels between macro columns were widened after the first
# global route of the top overflowed in both.
set die_width 1198.48
set die_height 299.62
set core_margin 1.08
set tap_distance 20

set port_y 5.13
set port_channel 10.0

# The macro row starts 40 um above the partitions, on a row boundary.
set macro_y 161.73
set macro_row_height 84.0
set pin_channel 12.0
# A link SRAM has twice the pin density of a data SRAM (0.144 um against
# 0.288 um), and four of them share each pin channel of the cluster.
set cluster_pin_channel 20.0
set back_gap 2.0
# The cluster stands on the write channel and leaves the 16.8 um above it
# to the buffer manager, whose link read muxes otherwise crossed between pin
# channels on M6 alone (run r12: most of the router's violations).
set cluster_align bottom
set region_gap 4.0
set macro_halo 1.0

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
# Every 8.36 um macro column needs an M7 strap of each net above it.
set strap_pitch_m7 5.4

# SCAN
set scan_chains 8
set scan_in_first 32

# PLACEMENT
# The north band is a fifth full, but the buffer manager gathers at the
# cluster's north edge, where a density of 0.75 left 80% of a 17 um strip
# filled and more nets than tracks at the pin channels' mouths; at 0.60 the
# strip is 70% full (run r12).
set repair_utilization 80
set place_density 0.60

# SETUP REPAIR
# The top's core is three quarters free outside its blocks, so area is cheap
# there: each 1 % of the period is worth 20 % of the area moved by repair, and
# every kind of move, logic rebuilt from its cones included, is allowed before
# routing. A trial on the placed top of run r11 took the total negative slack
# from -55,878 to -7,442 ps and every path but the reset's within 15 ps, for
# 0.2 % more area (run r12).
# Placement repairs at high effort, which took a placed top from -33.6 to
# -23.2 ps; later stages keep normal effort, since high effort at the tree
# stage took twice as long for no gain (run r12).
set repair_price 20
set setup_repair_moves ""
set repair_effort {place high}

# FENCES
# Sizes in um. Nets of more pins than fence_fanout, such as clock, reset and
# enables, are not followed when open cells look for their region.
set fence_pin_strip 4.0          ;# open, above the partitions
set fence_top_strip 10.0         ;# open, under the north edge
set fence_north_registers 10.0   ;# band of every port's north registers
set fence_cluster_margin 2.0
set fence_bank_margin 1.0
set fence_centre_north_width 300.0
set fence_fanout 12

# CLOCK TREE
# The trunk runs about 590 um from the north-centre pin to the far partitions.
# The root cell also heads every branch behind a clock gate, whose x1 gate
# can't drive a larger one.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 60
set hold_margin 4

# SRAM TREE
# Planned arrival of every SRAM clock pin against the mean register arrival
# at the slow corner, and how close it must land. The SRAMs' own tree has
# its root in the north band near the core_clk pin, within reach of the
# tree behind the scan mux, and takes about 220 ps across the macro row.
# The stage aims 10 ps later than the plan's -60 ps, about where the tree
# landed on run r18. The link SRAMs' read addresses are the top's critical
# paths, and each ps by which their clock comes earlier is a ps of setup lost
# there: landing on the plan and 30 ps before it took setup after the tree
# from -96.7 ps to -114.4 ps and -147.7 ps (run r19).
set sram_clock_offset -50.0
set sram_clock_tolerance 10.0
set sram_root_y 258.0
set sram_root_reach 300.0
set sram_tree_delay 220.0
set sram_cluster_size 12
set sram_max_skew 30
set sram_delay_buffer BUFx2_ASAP7_75t_SL

# ROUTING
# Design rules and setup are not repaired on the top's global routes, which
# detour round the congestion of the write channel and the pin channels.
set groute_setup_repair 0
set route_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
# The detailed router goes on with new starts for up to 30 minutes a call,
# where it stopped after one round that did not close the route.
set route_time_limit 1800

# CLOCK DRIVERS OFF MACRO SIDES
# The tree stage, and the ECO stage again, move every clock driver this far
# (um) from a macro's halo, so that a strap over the channel feeds its rails
# (flow/clock_edges.tcl).
set clock_edge_gap 3.0

# ECO
# Slew is repaired on the extracted wires, and the closed route then gets up
# to routed_repair_rounds rounds of repair on its extracted wires
# (flow/eco.tcl).
set routed_repair_rounds 3
