# SCAN MUX CONSENSUS TERM
# Synthesis maps a test mux (scan_mode ? a : b) to an OA222 whose third term
# ORs the two data inputs, so each enters the mux on two pins. The term is
# redundant, but case analysis on scan_mode cannot switch it off, so the timer
# keeps an arc from the deselected input. On a clock mux it took the fast pin
# for early arrivals and the slow one for late arrivals, 15 ps at SS and
# 10 ps at FF, and in shift the functional clock's early arrival, which
# missed hold by 152 ps on the AHB slave (runs r10 and r12). On the reset
# test mux of each partition it times the release register into the
# partition's synchronizers in shift, where core_rst_n is selected (flat
# removal -572.7 ps at SS, run r18). The term is dropped, which leaves an
# OA22 with one arc for each input. Returns the new cell, or the old one
# where the mux has no such term.
proc drop_consensus_term {mux} {
  global block
  if {![string match OA222* [[$mux getMaster] getName]]} {
    return $mux
  }
  set groups {}
  foreach term {A B C} {
    lappend groups [list [[$mux findITerm ${term}1] getNet] [[$mux findITerm ${term}2] getNet]]
  }
  set kept {}
  foreach group $groups {
    set elsewhere 0
    foreach net $group {
      foreach other $groups {
        if {$other ne $group && $net in $other} {
          incr elsewhere
        }
      }
    }
    if {$elsewhere < 2} {
      lappend kept $group
    }
  }
  if {[llength $kept] != 2} {
    return $mux
  }
  set name [$mux getName]
  set output [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y
  set orient [$mux getOrient]
  set status [$mux getPlacementStatus]
  odb::dbInst_destroy $mux
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_SL] $name]
  foreach term {A B} group $kept {
    [$mux findITerm ${term}1] connect [lindex $group 0]
    [$mux findITerm ${term}2] connect [lindex $group 1]
  }
  [$mux findITerm Y] connect $output
  $mux setOrient $orient
  $mux setLocation $x $y
  $mux setPlacementStatus $status
  puts "mux $name reduced to OA22x2"
  return $mux
}
