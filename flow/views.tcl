source flow/load.tcl

# The corner comes from the environment, one corner a session, since a
# session with several corners writes the slow clock-to-output into every
# view. The constraints are read without their driving cells, which the model
# would count into every arc.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set ::env(VIEW_SDC) 1

# Views are written in functional mode, so that their only clock pins are
# core_clk and rx_clk. The top clocks these pins with scan_clk in shift.
set ::SIGNOFF_MODE func
set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $build/$::env(VIEW_DIR)
}
file mkdir $views

# LIBRARIES
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${flavour}_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
}
read_db $build/$stage.odb
read_timing

# A routed partition is extracted, and its clock trees are propagated.
if {$stage eq "9_eco"} {
  set ::clock_tree_built 1
  read_timing
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ibuf_port_$corner $views/ibuf_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ibuf_port.lef
}
