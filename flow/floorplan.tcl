source flow/load.tcl

# NETLIST
read_layouts
read_libraries
read_verilog $build/synth.v
link_design $level
read_timing

# DIE, CORE AND ROWS
set site asap7sc7p5t
if {$level eq "ibuf_port"} {
  initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
} else {
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
source $platform/openRoad/make_tracks.tcl
align_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros sit on the placement grid, so rows and tracks line up beside them.
proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc master_width {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc master_height {inst} {
  global dbu
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

if {$level eq "ibuf_top"} {

  # PARTITIONS
  # u_port0 to u_port3 west to east in the south band, upright, with equal
  # channels and the row centred on the die.
  set ports {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_port"} {
      lappend ports [list [$inst getName] $inst]
    }
  }
  set ports [lsort -index 0 $ports]
  set port_width [master_width [lindex $ports 0 1]]
  set row_width [expr {[llength $ports] * $port_width + ([llength $ports] - 1) * $port_channel}]
  set x [snap [expr {($die_width - $row_width) / 2}] 0.054]
  set port_centres {}
  foreach entry $ports {
    place_at [lindex $entry 1] $x $port_y R0
    lappend port_centres [expr {$x + $port_width / 2}]
    set x [snap [expr {$x + $port_width + $port_channel}] 0.054]
  }

  # DATA BANKS AND LINK SRAMS
  # Bank and SRAM are read from the instance path, as in g_bank[5].u_bank.
  set data {}
  set links {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> bank
    if {$master eq "fakeregfile_128x64"} {
      lappend links [list $bank $inst]
    } else {
      dict lappend data $bank [list $master [$inst getName] $inst]
    }
  }

  # A bank pair is five columns: the two beat halves of the even bank, the
  # column of both check-bit macros, and the two halves of the odd bank.
  # Columns alternate R180 and MX, so that pin edges face each other across a
  # pin channel, and back edges meet across a narrow gap. Both orientations
  # turn the macro upside down: its read outputs, which lie in the lower half
  # of the pin edge, then face the read stations in the north band, and its
  # write data and address pins the write stations in the write channel.
  proc bank_columns {data pair} {
    set even [lsort -index 1 [dict get $data [expr {2 * $pair}]]]
    set odd [lsort -index 1 [dict get $data [expr {2 * $pair + 1}]]]
    set halves_even [lmap entry $even { if {[lindex $entry 0] ne "fakeram_256x128"} continue; lindex $entry 2 }]
    set halves_odd [lmap entry $odd { if {[lindex $entry 0] ne "fakeram_256x128"} continue; lindex $entry 2 }]
    set check_even [lindex [lsearch -inline -index 0 $even fakeram7_256x32] 2]
    set check_odd [lindex [lsearch -inline -index 0 $odd fakeram7_256x32] 2]
    list [list [lindex $halves_even 0]] [list [lindex $halves_even 1]] \
      [list $check_even $check_odd] [list [lindex $halves_odd 0]] [list [lindex $halves_odd 1]]
  }

  proc columns_width {columns pin_channel} {
    global back_gap
    set width 0.0
    set index 0
    foreach column $columns {
      if {$index > 0} {
        set width [expr {$width + ($index % 2 ? $pin_channel : $back_gap)}]
      }
      set width [expr {$width + [master_width [lindex $column 0]]}]
      incr index
    }
    return $width
  }

  # Columns hang from the top of the macro row, next to the north band, or
  # stand on its bottom, and start with R180.
  # A pin that a vertical M3 or M5 track crosses is reached by a via from
  # above or below, and at the link SRAMs' 0.144 um pitch such vias crowd
  # each other. Their columns move by whole sites until no such track crosses
  # the pins, which the router then reaches along M4.
  proc pins_off_tracks {x width orient} {
    global pin_width
    set edge [expr {$orient eq "MX" ? $x : $x + $width}]
    set low [expr {$orient eq "MX" ? $edge : $edge - $pin_width}]
    set high [expr {$low + $pin_width}]
    foreach {offset pitch} {0.009 0.036 0.012 0.048} {
      set track [expr {$offset + ceil(($low - $offset) / $pitch - 1e-6) * $pitch}]
      if {$track <= $high + 1e-6} {
        return 0
      }
    }
    return 1
  }

  proc place_columns {columns x pin_channel {off_tracks 0} {align top}} {
    global back_gap macro_y macro_row_height dbu
    set index 0
    foreach column $columns {
      if {$index > 0} {
        set x [expr {$x + ($index % 2 ? $pin_channel : $back_gap)}]
      }
      set x [snap $x 0.054]
      set orient [expr {$index % 2 ? "MX" : "R180"}]
      if {$off_tracks} {
        set width [master_width [lindex $column 0]]
        foreach step {0 1 -1 2 -2 3 -3 4 -4} {
          if {[pins_off_tracks [expr {$x + $step * 0.054}] $width $orient]} {
            set x [expr {$x + $step * 0.054}]
            break
          }
        }
      }
      set stack 0.0
      foreach inst $column {
        set stack [expr {$stack + [master_height $inst]}]
      }
      set y [expr {$align eq "top" ? $macro_y + $macro_row_height - $stack : $macro_y}]
      foreach inst $column {
        place_at $inst $x [snap $y 0.27] $orient
        set y [expr {$y + [master_height $inst]}]
        if {$align ne "top"} {
          set y [expr {ceil([[$inst getBBox] yMax] / double($dbu) / 0.27 - 1e-6) * 0.27}]
        }
      }
      set x [expr {$x + [master_width [lindex $column 0]]}]
      incr index
    }
  }

  # Link SRAM cluster: eight columns of two, at the die centre beside the
  # buffer manager.
  set links [lmap entry [lsort -integer -index 0 $links] { lindex $entry 1 }]
  set cluster {}
  for {set column 0} {$column < 8} {incr column} {
    lappend cluster [list [lindex $links [expr {2 * $column}]] [lindex $links [expr {2 * $column + 1}]]]
  }
  set cluster_width [columns_width $cluster $cluster_pin_channel]
  set cluster_x [expr {($die_width - $cluster_width) / 2}]
  set pin_width 0.024
  place_columns $cluster $cluster_x $cluster_pin_channel 1 $cluster_align

  # Region r holds banks 4r to 4r+3 above partition r. Each region is centred
  # over its partition, and the two middle regions give way to the cluster.
  for {set region 0} {$region < 4} {incr region} {
    set columns [concat [bank_columns $data [expr {2 * $region}]] [bank_columns $data [expr {2 * $region + 1}]]]
    set width [columns_width $columns $pin_channel]
    set x [expr {[lindex $port_centres $region] - $width / 2}]
    if {$region == 1} {
      set x [expr {min($x, $cluster_x - $region_gap - $width)}]
    }
    if {$region == 2} {
      set x [expr {max($x, $cluster_x + $cluster_width + $region_gap)}]
    }
    place_columns $columns $x $pin_channel
  }
}

# TAPS
# Rows stop short of macros by the halo, and rows in the pin channels keep
# their taps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
report_design_area
write_db $build/1_floorplan.odb
