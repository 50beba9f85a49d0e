# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both. The SRAMs have typical views only, which serve both corners.
proc read_corner_libraries {} {
  global level platform macro_masters
  define_corners slow fast
  foreach {corner flavour} {slow SS fast FF} {
    foreach vt {R L SL} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${flavour}_nldm_2{11120,20122,20123}.lib*] {
        read_liberty -corner $corner $file
      }
    }
    if {$level eq "ibuf_top"} {
      foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
      }
      read_liberty -corner $corner build/ibuf_port/final_views/ibuf_port_$corner.lib
    }
  }
}

proc open_stage_corners {previous} {
  global build
  read_corner_libraries
  read_db $build/$previous.odb
  set ::clock_tree_built 1
  read_timing
}

# SUMMARY
# One figure a line, in ps and counts, for the flow checks.
proc write_summary {stage {extra {}}} {
  global build
  tee -variable ::unconstrained -quiet { check_setup -unconstrained_endpoints -verbose }
  set unconstrained_count 0
  regexp {There are (\d+) unconstrained endpoints} $::unconstrained -> unconstrained_count
  set missing_supply 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing_supply
      }
    }
  }
  set summary [open $build/reports/summary.txt w]
  puts $summary "stage $stage"
  puts $summary [format "wns_setup_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
  puts $summary [format "wns_hold_ps %.1f" [expr {min(0.0, [worst_slack -min])}]]
  puts $summary "unconstrained_endpoints $unconstrained_count"
  puts $summary "unmatched_constraints $::unmatched_constraints"
  puts $summary "placement_errors [catch {check_placement}]"
  puts $summary "unconnected_supply_pins $missing_supply"
  foreach {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary
}

# REPORTS
proc write_reports {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  report_design_area > $reports/${stage}_area.txt
  report_worst_slack -max -digits 1 > $reports/${stage}_slack.txt
  report_worst_slack -min -digits 1 >> $reports/${stage}_slack.txt
  report_tns -digits 1 >> $reports/${stage}_slack.txt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew -digits 1 > $reports/${stage}_clock.txt
  write_path_table $reports/${stage}_failing.tsv
}
