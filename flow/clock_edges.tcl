# CLOCK DRIVERS OFF MACRO SIDES
# A row that ends against a macro's side halo has its rails fed from one
# side, with its nearest strap up to 3.4 um away, and a clock buffer there
# draws its current through that stretch of rail: the static IR check finds
# its worst cells at such buffers, the drivers of SRAM clock pins (which lie
# on the macros' edges) and inner buffers of the trees alike. Each cell that
# drives a clock net or an SRAM clock pin, and lies closer than
# clock_edge_gap to a macro's halo on the same rows, moves that far from
# the halo, under the straps over the channel. The tree stage does it before
# its cells are legalized, so that routing finds them there; the ECO stage
# does it again for any that later steps left by a macro, and routes their
# nets again.
proc keep_clock_drivers_off_edges {} {
  global block macro_masters macro_halo clock_edge_gap
  set dbu [$block getDbUnitsPerMicron]
  set keep [expr {round(($macro_halo + $clock_edge_gap) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  set moved 0
  foreach cell [dict values $drivers] {
    set box [$cell getBBox]
    lassign [$cell getLocation] x y
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach macro $macros {
      if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} {
        continue
      }
      if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $keep} {
        set x [expr {[$macro xMax] + $keep}]
      } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $keep} {
        set x [expr {[$macro xMin] - $keep - $width}]
      }
    }
    if {$x != [lindex [$cell getLocation] 0]} {
      $cell setLocation $x $y
      incr moved
    }
  }
  puts "clock edges: $moved of [dict size $drivers] clock drivers moved off macro sides"
}
