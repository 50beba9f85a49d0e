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

# RAILS THAT NO STRAP FEEDS
# The core grid's M5 straps stop short of each macro's halo. Above the top's
# macro row the first row's lower rail lies below the straps' ends, so along
# each macro column it meets no M5 strap and is fed only from its ends, up to
# 43 um away. A clock buffer on that rail read 1.58% of drop on VSS against
# the top's 1.2% (run r18). Placement is blocked wherever a row's rail runs
# more than two strap pitches without a strap, so that only taps and fill
# stand there.
proc unfed_row_stretches {max_gap} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set limit [expr {round($max_gap * $dbu)}]
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach rail [list [$box yMin] [$box yMax]] {
      set last $x0
      foreach strap [concat $straps [list [list $x1 $rail $rail]]] {
        lassign $strap x y0 y1
        if {$x < $x0 || $x > $x1 || $y0 > $rail || $y1 < $rail} {
          continue
        }
        if {$x - $last > $limit} {
          lappend stretches [list $last [$box yMin] $x [$box yMax]]
        }
        set last $x
      }
    }
  }
  return $stretches
}

# A blockage stops short of the taps and end caps that already stand in it,
# which placement checks would otherwise fail.
proc without_fixed_cells {stretches} {
  global block
  set rows {}
  foreach stretch $stretches {
    dict set rows [lindex $stretch 1] 1
  }
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [dict exists $rows [$box yMin]]} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set pieces {}
  foreach stretch $stretches {
    lassign $stretch x0 y0 x1 y1
    set cuts {}
    if {[dict exists $fixed $y0]} {
      set cuts [lsort -integer -index 0 [dict get $fixed $y0]]
    }
    set from $x0
    foreach cut $cuts {
      lassign $cut left right
      if {$right <= $from || $left >= $x1} {
        continue
      }
      if {$left > $from} {
        lappend pieces [list $from $y0 $left $y1]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x1} {
      lappend pieces [list $from $y0 $x1 $y1]
    }
  }
  return $pieces
}

set block [ord::get_db_block]
set stretches [unfed_row_stretches [expr {2 * $strap_pitch_m5}]]
set pieces [without_fixed_cells $stretches]
foreach piece $pieces {
  odb::dbBlockage_create $block {*}$piece
}
puts "pdn: placement blocked on [llength $stretches] row stretches whose rail no strap feeds, in [llength $pieces] pieces between taps"

write_db $build/3_pdn.odb
