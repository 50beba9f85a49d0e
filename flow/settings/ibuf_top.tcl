# FLOORPLAN
# Four partitions of 265.57 x 108.27 um with 10 um channels make a row of
# 1,092.3 um. From south to north the die holds a 5 um margin, the
# partitions, a 25 um write channel, the 84 um macro row and a 54 um north
# band, 276.4 um in all, and the width is four times that.
set die_width 1105.6
set die_height 276.4
set core_margin 1.08
set tap_distance 20

set port_y 5.13
set port_channel 10.0

# The macro row starts 25 um above the partitions, on a row boundary.
set macro_y 138.51
set macro_row_height 84.0
set pin_channel 7.0
set back_gap 2.0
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
set repair_utilization 80
set place_density 0.75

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
