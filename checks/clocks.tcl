# SESSION
# The flat design in functional mode, at the corner that FLAT_CORNER names.
set ::env(FLAT_MODE) func
set ::flat_load_only 1
source checks/flat_timing.tcl

set rows {}
set failed 0

proc judge {item value limit passed {unit ps}} {
  global rows failed
  set status [expr {$passed ? "pass" : "fail"}]
  if {!$passed} {
    set failed 1
  }
  lappend rows [list $item $value $limit $unit $status]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The level of a pin or cell: its partition instance, or top.
proc level_of {name} {
  if {[regexp {^(u_port\d)/} $name -> instance]} {
    return $instance
  }
  return top
}

# REGISTER ARRIVALS
# A register's arrival is the mean of its early and late arrival, which
# takes out the derates, as the tree is balanced without them. Insertion is
# the late arrival. Registers on a falling clock edge are not measured.
# In functional mode the idle scan_clk port is timed as data on core_clk,
# and the clock muxes pass it on to the clock pins, where the timer would
# merge it with the clock. Its input delay is removed for this check.
unset_input_delay -clock core_clk [get_ports scan_clk]

proc arrival_at {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    flat_fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach clock $clocks {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling]} {
    flat_fail "[llength $falling] registers of $clock take its falling edge, which this check does not measure"
  }
  set latest($clock) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lassign [arrival_at $pin $clock] early late
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals($clock) $arrival
    lappend arrivals($clock,[level_of [get_full_name $pin]]) $arrival
    lappend latest($clock) $late
  }
}

# CORE CLOCK
# Insertion through the hierarchy, skew across the chip and within each
# partition.
if {![info exists arrivals(core_clk)]} {
  flat_fail "core_clk reaches no register"
}
set insertion [tcl::mathfunc::max {*}$latest(core_clk)]
judge "core_clk insertion" $insertion 650 [expr {$insertion <= 650}]
set skew [spread $arrivals(core_clk)]
judge "core_clk skew, chip" $skew 120 [expr {$skew <= 120}]
foreach p $ports {
  if {![info exists arrivals(core_clk,u_port$p)]} {
    flat_fail "core_clk reaches no register in u_port$p"
  }
  set skew [spread $arrivals(core_clk,u_port$p)]
  judge "core_clk skew, u_port$p" $skew 60 [expr {$skew <= 60}]
}

# RECEIVE CLOCKS
foreach p $ports {
  set clock rx_clk$p
  if {![info exists arrivals($clock)]} {
    flat_fail "$clock reaches no register"
  }
  set insertion [tcl::mathfunc::max {*}$latest($clock)]
  judge "$clock insertion" $insertion 380 [expr {$insertion <= 380}]
  set skew [spread $arrivals($clock)]
  judge "$clock skew" $skew 60 [expr {$skew <= 60}]
}

# SCHEDULED SRAM CLOCKS
# Every SRAM clock pin is planned 60 ps ahead of the mean register arrival
# of core_clk at SS, within 15 ps. At other corners the offsets are shown
# only.
set reference [mean $arrivals(core_clk)]
set plan -60.0
set tolerance 15.0
set groups {
  "data SRAMs" {fakeram_256x128 fakeram7_256x32} 48
  "link SRAMs" {fakeregfile_128x64} 16
}
foreach {group masters expected} $groups {
  set cells {}
  foreach master $masters {
    lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
  }
  if {[llength $cells] != $expected} {
    flat_fail "$group: found [llength $cells] instances, expected $expected"
  }
  set offsets {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        continue
      }
      lassign [arrival_at $pin core_clk] early late
      lappend offsets [expr {($early + $late) / 2.0 - $reference}]
    }
  }
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest_offset [tcl::mathfunc::max {*}$offsets]
  set worst [expr {max(abs($earliest - $plan), abs($latest_offset - $plan))}]
  set range [format "%.1f to %.1f ps" $earliest $latest_offset]
  if {$corner eq "slow"} {
    judge "$group offset ([llength $offsets] pins)" $range "$plan +/- $tolerance ps" [expr {$worst <= $tolerance}] ""
  } else {
    lappend rows [list "$group offset ([llength $offsets] pins)" $range "judged at slow" "" info]
  }
}

# HOLD BUFFERS
# The hold repair names each buffer it inserts hold<N>. Their share of the
# standard-cell area of each level must stay under 7%, and a level with none
# fails, since that most likely means the names have changed.
set hold_pattern {^hold\d+$}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach level {top u_port0} {
  set area($level) 0.0
  set hold_area($level) 0.0
  set hold_count($level) 0
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell in {"" NULL} || [get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set name [get_full_name $cell]
  set level [level_of $name]
  if {![info exists area($level)]} {
    continue
  }
  set cell_area [get_property $library_cell area]
  set area($level) [expr {$area($level) + $cell_area}]
  if {[regexp $hold_pattern [lindex [split $name /] end]]} {
    set hold_area($level) [expr {$hold_area($level) + $cell_area}]
    incr hold_count($level)
  }
}
foreach {level label} {u_port0 ibuf_port top ibuf_top} {
  set share [expr {100.0 * $hold_area($level) / $area($level)}]
  set text [format "%.2f %% (%d cells, %.1f of %.1f um2)" $share $hold_count($level) $hold_area($level) $area($level)]
  judge "hold buffers, $label" $text "under 7 %" [expr {$hold_count($level) > 0 && $share < 7.0}] ""
}

# TABLE
puts [format "clocks at %s, mean core_clk register arrival %.1f ps" $corner $reference]
puts [format "%-30s %-44s %-18s %s" item measured limit status]
foreach row $rows {
  lassign $row item value limit unit status
  if {[string is double -strict $value]} {
    set value [format %.1f $value]
  }
  puts [format "%-30s %-44s %-18s %s" $item [string trim "$value $unit"] [string trim "$limit $unit"] $status]
}

if {$development} {
  puts "DEVELOPMENT: placed netlists without parasitics, never a pass"
  exit 3
}
puts [expr {$failed ? "CLOCKS FAIL" : "CLOCKS PASS"}]
exit $failed
