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

# RELEASE REGISTERS
# Each partition's release register lets it leave reset, and its path to the
# partition's core_rst_n pin is bounded by one core period, which the
# partition's earlier clock shortens. Global placement draws the registers
# towards the buffer manager, whose ready flag feeds them, up to 830 um from
# the far partition's pin. Each register, and the cells between it and the
# pin (the test mode's mux), therefore stand fixed at the pin through global
# placement, and repair buffers the register's input, which has the whole
# period. The mux loses its consensus term (flow/scan_mux.tcl).
proc release_path {net register depth} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return {0}
  }
  if {$driver eq $register} {
    return {1}
  }
  if {$depth == 0 || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    return {0}
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set found [release_path [$iterm getNet] $register [expr {$depth - 1}]]
    if {[lindex $found 0]} {
      return [concat 1 [lrange $found 1 end] [list $driver]]
    }
  }
  return {0}
}

if {$level eq "ibuf_top"} {
  source flow/scan_mux.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set release_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^port_release\\?\[(\d+)\\?\]} [$inst getName] -> port] && [[$inst getMaster] isSequential]} {
      dict set registers $port $inst
    }
  }
  for {set port 0} {$port < 4} {incr port} {
    set partition [$block findInst u_port$port]
    if {![dict exists $registers $port] || $partition eq "NULL"} {
      error "release register or partition of port $port not found"
    }
    set register [dict get $registers $port]
    set pin [$partition findITerm core_rst_n]
    set found [release_path [$pin getNet] $register 3]
    if {![lindex $found 0]} {
      error "no path from [$register getName] to u_port$port/core_rst_n"
    }
    set cells {}
    foreach inst [lrange $found 1 end] {
      lappend cells [drop_consensus_term $inst]
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$partition getBBox] yMax] + round(0.5 * $dbu)}]
    foreach inst [concat [list $register] $cells] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend release_cells $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts "release register [$register getName] and [expr {[llength $found] - 1}] cells moved to u_port$port/core_rst_n"
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

if {$level eq "ibuf_top"} {
  foreach inst $release_cells {
    $inst setPlacementStatus PLACED
  }
}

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
