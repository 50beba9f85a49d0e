source flow/load.tcl
source flow/corners.tcl
source tools/pnr_hooks.tcl
source flow/port_buffers.tcl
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
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# CLOSING THE ROUTE
# Where the router stops with violations, most of them stand in the link
# SRAM cluster, and shorts among them stop extraction. The nets named in the
# router's report are routed again from global route, which took the top of
# run r15 from 680 violations to none in one call, where the same router
# left with all of them had stopped after four rounds.
proc nets_in_violations {report} {
  set names {}
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach word [lrange $line 1 end] {
      if {[regexp {^net:(.*)$} $word -> name] && $name ni {VDD VSS}} {
        dict set names [string map {\\ {}} $name] 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

proc close_route {report attempts} {
  global block bottom_layer top_layer
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set nets {}
    foreach name [nets_in_violations $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      return
    }
    puts "eco: $attempt. [llength $nets] nets in violations routed again"
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report -droute_end_iter 64 -verbose 1 {*}[route_options]
  }
}

if {![extract_or_estimate]} {
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
  close_route $build/reports/eco_drc.rpt 3
  extract_or_estimate
}

# REPAIR ON EXTRACTED WIRES
# The last setup and hold misses are mended on the routed database. Fill
# comes out first to make room, and only nets whose pins moved are routed
# again.
remove_fillers
global_route -start_incremental
set_repair_price eco
hold_port_buffers 1
repair_timing -setup -max_utilization $repair_utilization -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
hold_port_buffers 0
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]
close_route $build/reports/eco_drc.rpt 3
check_antennas -report_file $build/reports/eco_antenna.txt

# SECOND ROUND, ON THE CLOSED ROUTE
# The repair above works on global route estimates while the routed database
# has shorts, and the extracted wires of the closed route then showed slew
# over the limit on 21 pins (run r13). A level with the setting
# clock_edge_gap keeps clock drivers off the macros' sides
# (flow/clock_edges.tcl) and repairs slew on the extracted wires. Only the
# nets of moved, resized and new cells are routed again.
source flow/clock_edges.tcl

if {[info exists clock_edge_gap] && [extract_or_estimate]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  keep_clock_drivers_off_edges
  hold_port_buffers 1
  repair_slew_on_wires
  hold_port_buffers 0
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets of moved, resized and new cells routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]
  close_route $build/reports/eco_drc.rpt 3
  check_antennas -report_file $build/reports/eco_antenna.txt
}

# The closed route then gets rounds of setup and hold repair on its
# extracted wires, each routed and extracted again and undone if it does
# worse. On the routed top of run r13 one round took setup from -123.6 to
# -105.9 ps and hold from -1.3 to +4.9 ps, for 947 changed cells.
if {[info exists routed_repair_rounds] && [extract_or_estimate]} {
  hold_port_buffers 1
  repair_on_routed_wires $routed_repair_rounds $hold_margin \
    [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[route_options]]
  hold_port_buffers 0
  detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
}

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
