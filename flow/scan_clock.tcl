# HCLK REGISTERS IN SHIFT
# In shift the AHB slave's hclk registers take scan_clk through the hclk
# mux, which stands at the hclk pin on the west edge. The tree builder
# balances that mux's scan input with the partitions' scan_clk pins, by a
# chain of buffers ahead of the mux, which brings the hclk registers a
# quarter of a core period or more after the slave's core_clk registers.
# Hold repair in shift would then pad the slave's crossings between the two,
# which functional mode bounds by one core period.
#
# The mux's scan input is tapped instead from the net of that chain that
# brings the hclk registers nearest the mean shift arrival of the slave's
# other registers, and the buffers left without loads go. A tap is kept only
# if it measures nearer than the chain did. Arrivals are the late ones at
# the slow corner, with scan_mode held at 1.
#
# Needs: block, scan_net, hclk_mux (the mux instance).

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers behind a net, through buffers alone.
proc registers_behind {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc mean_clock_arrival {insts} {
  set arrivals {}
  foreach inst $insts {
    set pin [clock_pin_of $inst]
    if {$pin ne "NULL"} {
      lappend arrivals [pin_arrival $pin]
    }
  }
  mean_of $arrivals
}

set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement

# The mux's scan input: the input whose net leads back through buffers to
# the scan_clk pin. The chain holds that net and those ahead of it.
set scan_input NULL
set chain {}
foreach iterm [$hclk_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {$net eq $scan_net} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $scan_net} {
    set scan_input $iterm
    set chain $nets
  }
}

set hclk_registers {}
foreach iterm [$hclk_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set hclk_registers [registers_behind [$iterm getNet]]
  }
}
set others {}
foreach inst [$block getInsts] {
  if {[string match u_ahb.* [$inst getName]] && [clock_pin_of $inst] ne "NULL" && $inst ni $hclk_registers} {
    lappend others $inst
  }
}

if {$scan_input eq "NULL" || [llength $hclk_registers] == 0 || [llength $others] == 0} {
  puts "scan clock: hclk mux [$hclk_mux getName] left as built (scan input, hclk registers or others not found)"
} else {
  set target [mean_clock_arrival $others]
  set now [mean_clock_arrival $hclk_registers]
  set at_pin [pin_arrival $scan_input]
  puts [format "scan clock: %d hclk registers at %.1f ps, %d other registers of the slave at %.1f ps, chain of %d nets" \
    [llength $hclk_registers] $now [llength $others] $target [llength $chain]]

  # Taps ranked by the arrival that they foretell, behind the tree of the mux.
  set ranked {}
  foreach net [lrange $chain 1 end] {
    if {$net eq $scan_net} {
      continue
    }
    set driver [net_driver $net]
    set foretold [expr {$now - $at_pin + [pin_arrival $driver]}]
    lappend ranked [list [expr {abs($foretold - $target)}] $net $foretold]
  }
  set old_net [$scan_input getNet]
  set best_gap [expr {abs($now - $target)}]
  set best_net $old_net
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    lassign $entry - net foretold
    $scan_input disconnect
    $scan_input connect $net
    estimate_parasitics -placement
    set measured [mean_clock_arrival $hclk_registers]
    puts [format "scan clock: tap %s foretells %.1f ps, measures %.1f ps" [$net getName] $foretold $measured]
    if {abs($measured - $target) < $best_gap} {
      set best_gap [expr {abs($measured - $target)}]
      set best_net $net
    }
  }
  $scan_input disconnect
  $scan_input connect $best_net
  if {$best_net ne $old_net} {
    # Buffers left without loads go, back towards the tap.
    set leaf $old_net
    while {$leaf ne $best_net && $leaf ne $scan_net && [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
      set buffer [[lindex [$leaf getITerms] 0] getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      set leaf $input
    }
  }
  estimate_parasitics -placement
  puts [format "scan clock: hclk mux scan input on %s, hclk registers at %.1f ps against %.1f ps" \
    [$best_net getName] [mean_clock_arrival $hclk_registers] $target]
}

unset_case_analysis [get_ports scan_mode]
