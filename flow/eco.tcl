source flow/load.tcl
source flow/corners.tcl
source tools/pnr_hooks.tcl
open_stage_corners 8_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

# Extraction refuses a layout with shorts, and repair then works on global
# route estimates.
proc extract_or_estimate {} {
  global platform
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "eco: no extraction ($message), timing on global route estimates"
    estimate_parasitics -global_routing
    return 0
  }
  return 1
}
extract_or_estimate

# REPAIR ON EXTRACTED WIRES
# The last setup and hold misses are mended on the routed database. Fill
# comes out first to make room, and only nets whose pins moved are routed
# again.
remove_fillers
global_route -start_incremental
set_repair_price eco
repair_timing -setup -max_utilization $repair_utilization -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
global_route -end_incremental -allow_congestion
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]
check_antennas -report_file $build/reports/eco_antenna.txt

# FILL
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# PARASITICS
# The platform's extraction rules have one process corner, which serves both
# timing corners, for the flow's reports and the flat timing of the chip.
if {[extract_or_estimate]} {
  write_spef $build/final.spef
} else {
  file delete -force $build/final.spef
}

# ROUTING COUNTS
set router_violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set router_violations [regexp -all -line {^violation type} [read [open $build/reports/eco_drc.rpt]]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

write_reports eco
write_summary eco [list unrouted_nets $unrouted router_violations $router_violations]
write_db $build/9_eco.odb
write_def $build/final.def
write_verilog $build/final.v
