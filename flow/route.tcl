source flow/load.tcl
source flow/corners.tcl
source tools/pnr_hooks.tcl
open_stage_corners 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]

# ANTENNAS
# The kit has no diode cell, so a violation is reported and left to the
# sign-off check.
check_antennas -report_file $build/reports/route_antenna.txt

# FILL
# Each gap takes the fill of its neighbours' threshold voltage.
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
# Extraction refuses a layout with shorts. The stage then reports on global
# route estimates, so that the database reaches the ECO stage, and the
# router's violations fail the flow gate.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message), timing on global route estimates"
  estimate_parasitics -global_routing
}

# ROUTING COUNTS
set router_violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set router_violations [regexp -all -line {^violation type} [read [open $build/reports/route_drc.rpt]]]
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

write_reports route
write_summary route [list unrouted_nets $unrouted router_violations $router_violations]
write_db $build/8_route.odb
