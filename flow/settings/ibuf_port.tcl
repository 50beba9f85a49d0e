# FLOORPLAN
# Synthesis gives 87,108 cells. Routed, with the scan swap, clock tree, hold
# and setup repair, the cells took 20,151 um2, 72% of a core of 391 rows, and
# 20,285 um2 in a core of 417 rows (run r08). For 68% with a little room the
# core is 4,878 sites of 0.054 um by 421 rows of 0.27 um (263.41 x 113.67 um,
# 29,942 um2), and the width still follows the die's 4:1 outline (see the
# top's settings).
set core_sites 4878
set core_rows 421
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

# SETUP REPAIR
# With the logic kept in its form and the repair's own price (1 % of the
# period worth 2.3 % of area), the placed partition stopped at -43.4 ps with
# a quarter of the core free, on arbiter, queue and register-budget paths of
# 450 ps of logic. Priced as at the top it placed at -16.9 ps and ended the
# ECO stage at -21.4 ps. With cones rebuilt as well, the same netlist placed
# at +11.7 ps and ended the ECO stage at +4.8 ps, at 68% utilization (run
# r17).
set repair_price 20
set setup_repair_moves ""

# CLOCK TREE
# SLVT buffers cut the insertion from 383 to 333 ps against LVT, and the
# spread from 108 to 94 ps, which every port path pays twice under 5% OCV.
# The skew bound leaves room under the 60 ps a partition allows.
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_max_skew 40
set hold_margin 4

# ROUTING
# Shares of each layer's tracks kept back from global routing.
set route_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
