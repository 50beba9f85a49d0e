# PORT BUFFERS
# Each input port meets a buffer, placed at its pin in placement. Setup
# repair may take buffers out of a path (the unbuffer move), and on the
# partition of run r11 it took out both the port buffer and the hold buffer
# of chain_credit at global route, which left the port driving a gate. The
# buffers that input ports drive are held untouched while a stage repairs,
# and released after, so that no later stage finds them fixed.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# hold_port_buffers 1 before a repair, 0 after it.
proc hold_port_buffers {hold} {
  if {$hold} {
    set ::held_port_buffers [port_buffers]
  }
  foreach inst $::held_port_buffers {
    $inst setDoNotTouch $hold
  }
  if {$hold} {
    puts "port buffers: [llength $::held_port_buffers] held through repair"
  }
}
