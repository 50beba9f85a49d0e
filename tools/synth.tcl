# ARGUMENTS
# LEVEL and OUT_DIR on the command line, PLATFORM_DIR and THREADS in the
# environment, and SYNTH_EXTRA for further sources.
lassign $argv level out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# Slow corner, three flavours. RVT comes first, as it sets the units and the
# flops. fakerams come last.
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
if {$level eq "ibuf_top"} {
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# Only DFFHQN flops have a scan twin (SDFH), and DFFASRHQN is kept for the
# reset synchronizers. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(THREADS)

# The receive FIFO (16 entries of 270 bits) and the walker queues are built
# from flops, above the default limit for memories.
set_memory_limit 65536

# SOURCES
set sources [list rtl/ibuf_pkg.sv rtl/ibuf_crc_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
if {[info exists ::env(SYNTH_EXTRA)]} {
  lappend sources {*}$::env(SYNTH_EXTRA)
}
# The top's large units keep their borders, so that each of their cells is
# named by its instance path in the flat netlist and the layout can fence it.
if {$level eq "ibuf_top"} {
  set_keep_hierarchy ibuf_bufmgr ibuf_wxbar ibuf_rxbar ibuf_bank ibuf_north ibuf_ahb ibuf_regbus
  read_rtl -top $level -blackbox ibuf_port -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

# REGISTERS
# Registers keep their names and polarity so that sign-off's RTL check and the
# scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff constraints/$level.sdc
synthesize -effort medium -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/synth_cells.txt
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
