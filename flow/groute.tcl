source flow/load.tcl
source flow/corners.tcl
source tools/pnr_hooks.tcl
source flow/port_buffers.tcl
open_stage_corners 6_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Congestion that remains is counted for the flow gate and left to the
# detailed router, so that the layout always reaches sign-off.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Wires are now known, so the setup and hold margins are taken again, and the
# touched nets are routed anew. A level whose global routes detour round
# congestion skips design-rule and setup repair here: at the top they drew
# 205,618 buffers from repair_design.
global_route -start_incremental
hold_port_buffers 1
if {![info exists groute_setup_repair] || $groute_setup_repair} {
  repair_design
  set_repair_price groute
  repair_timing -setup -max_utilization $repair_utilization {*}[setup_moves]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
hold_port_buffers 0
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/groute_congestion_final.rpt
check_placement
global_connect
estimate_parasitics -global_routing

# OVERFLOW
# Each entry of the final congestion report is one gcell edge over capacity.
set overflow 0
if {[file exists $build/reports/groute_congestion_final.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $build/reports/groute_congestion_final.rpt]]]
}

write_reports groute
write_summary groute [list overflow_edges $overflow]
write_db $build/7_groute.odb
write_verilog $build/7_groute.v
