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
# The top's partitions are timed by their final views of the same corner.
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${flavour}_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
}
if {$level eq "ibuf_top"} {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty build/ibuf_port/final_views/ibuf_port_$corner.lib
}
read_db $build/$stage.odb
read_timing

# A routed level is extracted, and its clock trees are propagated. The
# layout tool times an extraction only once it is read back, so the SPEF is
# written and read before the model. The kit's extraction rules have one
# process corner, which serves the slow and fast files alike, and the typical
# one is not handed over.
set routed [expr {$stage eq "9_eco"}]
set written {}
if {$routed} {
  set ::clock_tree_built 1
  read_timing
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $views/${level}_$corner.spef
  if {$corner eq "typical"} {
    set spef $build/typical.spef
  } else {
    lappend written $spef
  }
  write_spef $spef
  read_spef $spef
  if {$corner eq "typical"} {
    file delete $spef
  }
} else {
  estimate_parasitics -placement
}

# VIEWS
lappend written $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# CLOCK ARRIVALS
# The mean arrival of each clock at the level's registers, in ps from its
# pin, from which the level above counts port budgets that the timing model
# hides (constraints/ibuf_top.sdc, LINK CLOCKS). Ideal clocks give 0.
lappend written $views/${level}_${corner}_arrivals.txt
set channel [open $views/${level}_${corner}_arrivals.txt w]
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
  puts $channel [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $channel
if {$corner eq "slow"} {
  lappend written $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
if {$routed && $corner eq "slow"} {
  lappend written $views/$level.v
  write_verilog -include_pwr_gnd $views/$level.v
}

# CHECK
foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file is missing or empty"
  }
}
