source flow/load.tcl
open_stage 2_pins

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails under M2 rails, then M5 and M6 straps. The partition's pins are
# its M6 straps, and the top adds M7 straps above them.
if {$level eq "ibuf_port"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "ibuf_top"} {
  # V6 cuts of a pdngen array stand 34 nm apart and the rules ask for 45, so
  # the M6 to M7 vias get a 78 nm pitch.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # SRAMS
  # Their supply pins are M4 bars across the whole macro. The core grid
  # leaves macros out, so each gets M5 straps over its bars and M6 straps
  # across them, which meet the top's M7 straps.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

  # PARTITIONS
  # Each partition's M6 straps are fed from the M7 straps that cross it.
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells ibuf_port
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
