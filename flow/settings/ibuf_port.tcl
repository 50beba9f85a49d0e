# FLOORPLAN
# Synthesis gives 72,426 cells and 13,030 um2, with 27,204 DFFHQN flops. After
# the scan swap, port buffers and setup repair the placed cells take 15,631
# um2, and the clock tree and hold repair add about 5%, so the routed cells
# take about 16,400 um2. At 68% that is a core of 24,130 um2. The width
# follows from the die's 4:1 outline (see the top's settings): 4,689 sites of
# 0.054 um by 353 rows of 0.27 um (253.2 x 95.31 um).
set core_sites 4689
set core_rows 353
set core_margin {1.35 1.35 1.08 1.08}   ;# bottom top left right, in um
set tap_distance 20
set macro_halo 0.0

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4

# SCAN
set scan_chains 8
set scan_in_first 0

# PLACEMENT
set repair_utilization 80
set place_density 0.70
