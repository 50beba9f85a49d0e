source flow/load.tcl

# One mode a session, since the constraints of a mode are chosen as they are
# read. The driving cells stay in, as the integrator's budgets assume them.
set mode $::env(VIEW_MODE)
set ::SIGNOFF_MODE $mode
set views $build/final_views
file mkdir $views

# LIBRARIES
foreach vt {R L SL} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
}
if {$level eq "ibuf_top"} {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty build/ibuf_port/final_views/ibuf_port_slow.lib
}
read_db $build/9_eco.odb

# The port budgets count from the register nearest the mean clock arrival,
# which is found on the extracted wires, as the sign-off timer finds it.
read_spef $views/${level}_slow.spef
set ::clock_tree_built 1
read_timing

# SDC
set sdc $views/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  error "views: $sdc is missing or empty"
}
