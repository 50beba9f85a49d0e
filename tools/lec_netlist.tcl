source flow/load.tcl
read_libraries
read_db $build/$::env(LEC_STAGE).odb
set block [ord::get_db_block]

# SCAN OUTPUTS
# The chains are not compared, so their outputs leave the netlist as they
# leave the reference.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(LEC_NETLIST)
