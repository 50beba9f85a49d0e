source flow/load.tcl
source flow/corners.tcl
source tools/pnr_hooks.tcl
source flow/port_buffers.tcl
read_corner_libraries
read_db $build/5_place.odb
read_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

# CLOCK WIRES
# Tree wires are estimated on M5, which the trees use, rather than at the
# platform's low-metal average.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built, since the builder would put them
# on a macro tree of their own, and join it afterwards at their planned early
# arrival.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# CLOCK MUXES
# Each functional clock passes a scan mux on its way in. The mux is moved to
# its clock pin so that the tree starts there, and the slow scan clock takes
# the long wire instead.
set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_clk] getNet]
set clock_mux NULL
set scan_muxes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq "scan_clk" || ![string match *clk* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set on_scan 0
    foreach other [$inst getITerms] {
      if {[$other getNet] eq $scan_net} {
        set on_scan 1
      }
    }
    if {$on_scan} {
      set core [$block getCoreArea]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
      $inst setLocation $x $y
      if {[$bterm getName] eq "core_clk"} {
        set clock_mux $inst
      }
      set mux_name([$bterm getName]) [$inst getName]
      lappend scan_muxes $inst
      puts "clock mux [$inst getName] of [$bterm getName] moved to its pin"
    }
  }
}

# SCAN MUX CONSENSUS TERM (flow/scan_mux.tcl)
source flow/scan_mux.tcl
foreach mux [lsort -unique $scan_muxes] {
  set on_core_clk [expr {$mux eq $clock_mux}]
  set mux [drop_consensus_term $mux]
  if {$on_core_clk} {
    set clock_mux $mux
  }
}
detailed_placement

# TREES
set mux_scan_pins {}
if {$level eq "ibuf_top" && $clock_mux ne "NULL"} {
  foreach iterm [$clock_mux getITerms] {
    if {[$iterm getNet] eq $scan_net} {
      lappend mux_scan_pins [[$iterm getMTerm] getName]
    }
  }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# The tree builder balances the core clock mux's scan input with the
# partitions' scan_clk pins, about 150 ps out, so that in shift the top's
# registers came 120 ps after the partitions' and missed hold (run r13). The
# mux stands beside the scan_clk pin, and its scan input goes back onto the
# pin's own net.
foreach name $mux_scan_pins {
  set iterm [$clock_mux findITerm $name]
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_net
  puts "clock mux [$clock_mux getName]/$name taken from [$leaf getName] onto [$scan_net getName]"

  # Buffers left without loads go, back towards the pin.
  while {$leaf ne $scan_net && [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    puts "removed [$buffer getName], which drove nothing"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set leaf $input
  }
}
set_propagated_clock [all_clocks]

if {$level eq "ibuf_top" && [info exists mux_name(hclk)]} {
  set hclk_mux [$block findInst $mux_name(hclk)]
  source flow/scan_clock.tcl
}

if {[llength $sram_pins] > 0} {
  source flow/sram_clock.tcl
}

# CLOCK DRIVERS OFF MACRO SIDES (flow/clock_edges.tcl)
if {[info exists clock_edge_gap]} {
  source flow/clock_edges.tcl
  keep_clock_drivers_off_edges
}

detailed_placement
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts_tree.txt
report_clock_latency -digits 1 >> $build/reports/cts_tree.txt

# REPAIR
# Setup first at the slow corner, then hold at both, with a margin for the
# flat timing of the whole chip.
set_repair_price cts
hold_port_buffers 1
repair_timing -setup -max_utilization $repair_utilization {*}[setup_moves]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
hold_port_buffers 0
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_reports cts
write_summary cts
write_db $build/6_cts.odb
