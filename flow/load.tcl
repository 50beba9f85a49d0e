# SETTINGS
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set port_views build/ibuf_port/views

# LIBRARIES
# Placement is timed at the slow corner. The SRAM views are typical only.
proc read_libraries {} {
  global level platform macro_masters port_views
  foreach vt {R L SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_*] {
      read_liberty $file
    }
  }
  if {$level eq "ibuf_top"} {
    foreach macro $macro_masters {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_liberty $port_views/ibuf_port_slow.lib
  }
}

proc read_layouts {} {
  global level platform macro_masters port_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "ibuf_top"} {
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
    read_lef $port_views/ibuf_port.lef
  }
}

# STAGES
# Each stage starts from the database of the one before.
proc open_stage {previous} {
  global build
  read_libraries
  read_db $build/$previous.odb
  read_timing
}

# Constraints that match nothing are counted for the flow checks.
proc read_timing {} {
  global level platform
  tee -variable ::sdc_messages [list read_sdc constraints/$level.sdc]
  set ::unmatched_constraints [regexp -all -line {not found|matched? nothing} $::sdc_messages]
  source $platform/setRC.tcl
}

# SETUP REPAIR MOVES
# The kinds of move that setup repair may make before routing. A level's
# setting setup_repair_moves names them; empty allows every move, logic
# rebuilt from its cones included. Without the setting, cells are sized,
# swapped and buffered, and buffers removed, while the logic keeps its form.
proc setup_moves {} {
  set moves "unbuffer,sizeup,swap,buffer,vt_swap"
  if {[info exists ::setup_repair_moves]} {
    set moves $::setup_repair_moves
  }
  if {$moves eq ""} {
    return {}
  }
  return [list -sequence $moves]
}
