# SESSION
# One mode and one corner a session, since a session with several corners
# mixes their views.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build build
if {[info exists ::env(FLAT_BUILD)]} {
  set build $::env(FLAT_BUILD)
}
set out build/flat
if {[info exists ::env(FLAT_OUT)]} {
  set out $::env(FLAT_OUT)
}
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set ports {0 1 2 3}

proc flat_fail {message} {
  puts "FLAT ERROR: $message"
  exit 2
}

if {$mode ni {func shift}} {
  flat_fail "FLAT_MODE is '$mode', not func or shift"
}
if {$corner ni {slow fast}} {
  flat_fail "FLAT_CORNER is '$corner', not slow or fast"
}
file mkdir $out

# INPUTS
# The placed netlists carry no parasitics, so a run on them only tries the
# script out and never passes.
if {$development} {
  set netlist(ibuf_port) $build/ibuf_port/placed.v
  set netlist(ibuf_top) $build/ibuf_top/placed.v
} else {
  set netlist(ibuf_port) $build/ibuf_port/final.v
  set netlist(ibuf_top) $build/ibuf_top/final.v
  # The kit's extraction rules have one process corner, so one file serves
  # both timing corners.
  set spef(ibuf_port) $build/ibuf_port/final.spef
  set spef(ibuf_top) $build/ibuf_top/final.spef
}
set inputs [concat [array get netlist] [array get spef]]
foreach {level file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    flat_fail "$file is missing or empty"
  }
}

# LIBRARIES
# Standard cells at the session's corner, SRAMs at their only (typical) view.
# The partition's timing view is not read, since its netlist is linked in.
set flavour [dict get {slow SS fast FF} $corner]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set cell_libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${flavour}_nldm_2{11120,20122,20123}.lib*]
    if {[llength $found] != 1} {
      flat_fail "expected one $group ${vt}VT library at $flavour, found [llength $found]"
    }
    lappend cell_libraries {*}$found
  }
}
foreach file $cell_libraries {
  read_liberty $file
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macro_masters {
  set file $platform/lib/NLDM/$macro.lib
  if {![file isfile $file]} {
    flat_fail "$file is missing"
  }
  read_liberty $file
}

# NETLISTS
# The layout tools link a netlist against LEF masters and keep the hierarchy
# only when asked. The timer alone needs neither.
read_verilog $netlist(ibuf_port)
read_verilog $netlist(ibuf_top)
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  link_design -hier ibuf_top
} else {
  link_design ibuf_top
}

# The layout tools give each copy of the partition a module of its own
# (ibuf_port_u_port1).
foreach p $ports {
  set instance [get_cells -quiet u_port$p]
  if {[llength $instance] != 1 || ![string match ibuf_port* [get_property $instance ref_name]] || ![get_property $instance is_hierarchical]} {
    flat_fail "u_port$p is not a linked ibuf_port"
  }
}

# Only the physical cells may lack a timing model.
set unknown {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr unknown $master
    }
  }
}
if {[dict size $unknown]} {
  flat_fail "cells without a timing model: $unknown"
}

# PARASITICS
# The top's nets first, then each partition's own at its instance.
if {!$development} {
  read_spef $spef(ibuf_top)
  foreach p $ports {
    read_spef -path u_port$p $spef(ibuf_port)
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> unannotated listed partial]} {
    flat_fail "no parasitic annotation report"
  }
  if {$partial > 0} {
    flat_fail "$partial nets are only partly annotated, so a parasitics file does not match its netlist"
  }

  # Unloaded nets and tie cells' constant nets may be left out of the
  # parasitics. Every other net must be in them.
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet [get_full_name $net] -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend missing $name
    }
  }
  set annotation [open $out/${mode}_${corner}_unannotated.txt w]
  puts $annotation [join $missing \n]
  close $annotation
  puts "parasitics: $unannotated drivers unannotated, [llength $missing] of them loaded and not tie cells"
  if {[llength $missing]} {
    flat_fail "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
  }
}

# CONSTRAINTS
# The top's own, with its driving cells, in the sign-off mode, with the clock
# tree propagated and 5% OCV from its derates.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
unset -nocomplain ::env(VIEW_SDC)
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc constraints/ibuf_top.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {[llength [all_clocks]] == 0} {
  flat_fail "the constraints make no clock in mode $mode"
}

if {[info exists ::flat_load_only]} {
  return
}

# PARTITION EXCEPTIONS
# The top's constraints leave these to the partitions' views, so they are
# given here in the top's names, as constraints/ibuf_port.sdc sets them:
# the receive FIFO's crossings between rx_clk{p} and core_clk, and the
# resets. A reset's bound is the top's bound to the partition's pin plus the
# partition's own from its pin, since each level keeps to its share.
if {$mode eq "func"} {
  foreach p $ports {
    set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$p] -to [get_clocks core_clk]
    set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$p]
    set_false_path -hold -from [get_clocks rx_clk$p] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$p]
  }
}
foreach p $ports {
  set synchronizers [get_cells -quiet u_port$p/*reset_sync.*]
  if {[llength $synchronizers] == 0} {
    flat_fail "no reset synchronizer found in u_port$p"
  }
  set_max_delay [expr {1280 + 640}] -ignore_clock_latency -from [get_ports core_rst_n] -to $synchronizers
  set_max_delay [expr {640 + 640}] -ignore_clock_latency -from [get_ports rx_rst_n$p] -to $synchronizers
}

# SLACK
# Setup at the slow corner only, hold at both.
set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
set failed 0
foreach {check side} $checks {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    flat_fail "$check at $mode $corner has no constrained path"
  }
  set report $out/${mode}_${corner}_$check.txt
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  set status pass
  if {$slack < 0} {
    set status fail
    set failed 1
  }
  puts [format "FLAT %s %s %s %.1f %s" $mode $corner $check $slack $status]
}

if {$development} {
  puts "DEVELOPMENT: placed netlists without parasitics, never a pass"
  exit 3
}
exit $failed
