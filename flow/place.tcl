source flow/load.tcl
source tools/pnr_hooks.tcl
open_stage 4_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# FENCES
# Before the port buffers, which stay outside them. The scan stage may have
# made them already, so that its chains follow the fences.
if {$level eq "ibuf_top" && [llength [[ord::get_db_block] getRegions]] == 0} {
  source flow/regions.tcl
}

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The fences shape global placement only. Repair buffers the wires between
# regions, and these buffers need the room inside the fences, which are
# therefore lifted before repair.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Sizing, Vt swaps and buffering of the placed paths; the clock tree stage
# repairs again with real clocks.
set_repair_price place
repair_timing -setup -max_utilization $repair_utilization {*}[setup_moves]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
set reports $build/reports
file mkdir $reports
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_wns -digits 1 >> $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
write_path_table $reports/place_failing.tsv

# SUMMARY
# One figure a line, in ps and counts, for the flow checks.
tee -variable ::unconstrained -quiet { check_setup -unconstrained_endpoints -verbose }
set missing_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr missing_supply
    }
  }
}
set summary [open $reports/summary.txt w]
puts $summary "stage place"
puts $summary [format "wns_setup_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "wns_hold_ps %.1f" [expr {min(0.0, [worst_slack -min])}]]
set unconstrained_count 0
regexp {There are (\d+) unconstrained endpoints} $::unconstrained -> unconstrained_count
puts $summary "unconstrained_endpoints $unconstrained_count"
puts $summary "unmatched_constraints $::unmatched_constraints"
puts $summary "placement_errors [catch {check_placement}]"
puts $summary "unconnected_supply_pins $missing_supply"
close $summary

write_db $build/5_place.odb
write_def $build/placed.def
write_verilog $build/placed.v
