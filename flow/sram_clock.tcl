# SRAM TREE
# The SRAM clock pins get a balanced tree of their own, whose root hangs from
# the ungated core clock tree at the net that lands them nearest the planned
# offset from the mean register arrival. Each round measures the SRAMs and
# moves the root to a better net.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The scan clock is held off while arrivals are read, so that they are the
# core clock's.
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# UNGATED TREE
# Nets reached from the output of the top's scan mux through buffers alone.
# The trunk ahead of the mux, which feeds the partitions, is left out, and
# so is every net behind a clock gate, which would gate the SRAMs with it.
set tree_nets {}
set queue {}
foreach iterm [$clock_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend queue [$iterm getNet]
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $tree_nets [$output getNet]] < 0} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "sram clock: [llength $tree_nets] nets in the ungated core clock tree"

proc iterm_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_register_arrival {} {
  global macro_masters
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters || $master eq "ibuf_port"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc sram_arrivals {} {
  global sram_pins
  set arrivals {}
  foreach entry $sram_pins {
    lappend arrivals [iterm_arrival [lindex $entry 0]]
  }
  return [lsort -real $arrivals]
}

set target [expr {[mean_register_arrival] + $sram_clock_offset}]
puts "sram clock: target arrival [format %.1f $target] ps"

# ROOT AND TREE
# The root stands in the north band near the core_clk pin and the scan mux.
# In the write channel its feed ran through the trunk ahead of the mux,
# whose wire-heavy delay scales less than the registers' tree between
# corners, so the SRAMs landed on plan at SS and 184 ps late at FF.
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {round($sram_root_y * $dbu)}]
set root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] sram_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set sram_net [odb::dbNet_create $block sram_clock_tree]
$sram_net setSigType CLOCK
[$root findITerm Y] connect $sram_net
foreach entry $sram_pins {
  [lindex $entry 0] connect $sram_net
}

# Tree drivers near the root, with their arrivals
set drivers {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      if {double(abs($x - $root_x) + abs($y - $root_y)) / $dbu <= $sram_root_reach} {
        lappend drivers [list $net [iterm_arrival $iterm]]
      }
    }
  }
}
if {[llength $drivers] == 0} {
  error "sram clock: no tree net within reach of the root"
}

# ROUNDS
# The root hangs from the latest tree net that still lands the SRAMs no
# later than planned, since the tree steps are 30 to 40 ps apart. Delay
# buffers in front of the root then take up the rest.
proc measure_srams {} {
  global root target
  estimate_parasitics -placement
  set arrivals [sram_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [iterm_arrival [$root findITerm A]] $mean [expr {[lindex $arrivals 0] - $target}] [expr {[lindex $arrivals end] - $target}]]
}

set wanted [expr {$target - $sram_tree_delay}]
set wire_delay 0.0
set built 0
for {set round 0} {$round < 4} {incr round} {
  set best ""
  foreach driver [lsort -real -index 1 $drivers] {
    if {[lindex $driver 1] + $wire_delay <= $wanted + $sram_clock_tolerance / 2} {
      set best $driver
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 1 $drivers] 0]
  }
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $best 0]
  if {!$built} {
    clock_tree_synthesis -clk_nets sram_clock_tree -root_buf $cts_root_buffer -buf_list $cts_buffers \
      -sink_clustering_size $sram_cluster_size -max_skew $sram_max_skew
    set_propagated_clock [all_clocks]
    set built 1
  }
  lassign [measure_srams] root_arrival mean early late
  set wire_delay [expr {$root_arrival - [lindex $best 1]}]
  set wanted [expr {$root_arrival + $target - $mean}]
  puts [format "sram clock: round %d, root at %.1f ps on %s, SRAMs %+.1f to %+.1f ps off plan" $round $root_arrival [[lindex $best 0] getName] $early $late]
  if {$mean <= $target + $sram_clock_tolerance / 2} {
    break
  }
}

# DELAY BUFFERS
# Each buffer adds about 16 ps. One that takes the SRAMs further from plan
# comes out again.
set delay_master [$db findMaster $sram_delay_buffer]
for {set step 0} {$step < 8 && $mean < $target - $sram_clock_tolerance / 2} {incr step} {
  set input [$root findITerm A]
  set source [$input getNet]
  set delay [odb::dbInst_create $block $delay_master sram_clock_delay_$step]
  $delay setLocation $root_x [expr {$root_y + ($step + 1) * 270}]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_delayed_$step]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  set before $mean
  lassign [measure_srams] root_arrival mean early late
  if {abs($mean - $target) > abs($before - $target)} {
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    lassign [measure_srams] root_arrival mean early late
    puts [format "sram clock: delay %d taken out, SRAMs %+.1f to %+.1f ps off plan" $step $early $late]
    break
  }
  set_dont_touch [get_cells [$delay getName]]
  puts [format "sram clock: delay %d, SRAMs %+.1f to %+.1f ps off plan" $step $early $late]
}
unset_case_analysis [get_ports scan_mode]

# Repair must neither size nor move the SRAM tree off its plan.
set_dont_touch [get_cells sram_clock_root]
