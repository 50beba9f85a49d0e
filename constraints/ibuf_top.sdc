# MODE
# The flow leaves the test inputs free (mode "flow"), so that shift paths get
# hold repair. Sign-off sets SIGNOFF_MODE to func or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set ports {0 1 2 3}

# CLOCKS
if {$mode ne "shift"} {
  create_clock -name core_clk -period 640 [get_ports core_clk]
  # 1.5625 GHz at +100 ppm
  foreach p $ports {
    create_clock -name rx_clk$p -period 639.93 [get_ports rx_clk$p]
  }
  create_clock -name hclk -period 3200 [get_ports hclk]
}

# LINK CLOCKS AT THE RECEIVE REGISTERS
# The link beats count from the mean arrival of rx_clk{p} at the partition's
# receive registers, as every port budget counts from its registers. Timed
# flat, the chip shows those registers and at_mean_arrival finds them. Where
# the partitions are timing views, which hide them, a virtual clock
# rx_clk{p}_regs of the same period stands for that arrival: its source
# latency is the partition's mean receive-register arrival, which the
# partition's views stage writes for each corner. A session with one corner
# takes that corner's figure; the layout tool's sessions with the slow and
# fast corners take the fast one early and the slow one late. Before the
# tree the top reads the placed partition's views, whose clocks are ideal,
# and the latency is 0. So it is where the partition has no timing arcs yet
# (a run before its views are built), since no path then reaches the
# registers.
set link_clocks {}
set port_views [get_lib_cells -quiet */ibuf_port]
if {$mode ne "shift" && [llength $port_views] > 0} {
  set early 0.0
  set late 0.0
  set port_arcs 0
  foreach view $port_views {
    incr port_arcs [llength [$view timing_arc_sets]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built && $port_arcs > 0} {
    set role ""
    foreach name {SIGNOFF_ROLE VIEW_CORNER} {
      if {[info exists ::env($name)]} {
        set role $::env($name)
        break
      }
    }
    if {$role eq "" && [llength [sta::corners]] == 1} {
      set role slow
    }
    set arrival {}
    foreach corner [expr {$role eq "" ? {slow fast} : [list $role]}] {
      set file build/ibuf_port/final_views/ibuf_port_${corner}_arrivals.txt
      if {![file exists $file]} {
        error "constraints: $file is missing, so the link inputs have no reference"
      }
      set channel [open $file]
      set figures [read $channel]
      close $channel
      if {![dict exists $figures rx_clk] || ![string is double -strict [dict get $figures rx_clk]]} {
        error "constraints: $file gives no rx_clk arrival"
      }
      dict set arrival $corner [dict get $figures rx_clk]
    }
    set early [expr {$role eq "" ? [dict get $arrival fast] : [dict get $arrival $role]}]
    set late [expr {$role eq "" ? [dict get $arrival slow] : [dict get $arrival $role]}]
  }
  foreach p $ports {
    create_clock -name rx_clk${p}_regs -period 639.93
    set_clock_latency -source -early $early [get_clocks rx_clk${p}_regs]
    set_clock_latency -source -late $late [get_clocks rx_clk${p}_regs]
    lappend link_clocks rx_clk${p}_regs
  }
}
if {$mode eq "flow"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# The partitions' views are written in functional mode, so their clock pins
# are core_clk and rx_clk. In shift the tester drives these pins with the
# shift clock too, which the partitions' own muxes select anyway.
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clock muxes of both levels pass either clock while scan_mode is free,
# and a register sees exactly one of them at a time.
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks [concat {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} $link_clocks]]
}

# TEST MODE
# Shift holds scan_mode and scan_en at 1, functional operation at 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have typical views only, so they take 10% both ways.
set srams [get_lib_cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# DRIVERS AND LOADS
# The switch drives each pin with an x4 buffer. The load is the next buffer
# (0.5 fF) behind up to 50 um of wire at 0.17 fF/um, about 9 fF, so 10 fF.
# Timing views are written without the driver, which the model would
# otherwise count into every arc.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT GROUPS
set functional_in {}
set functional_out {}
foreach p $ports {
  set south_in($p) [get_ports "link${p}_valid link${p}_sop link${p}_eop link${p}_end* link${p}_flow link${p}_oport* link${p}_data*"]
  set south_out($p) [get_ports "link${p}_credit_*"]
  set north_in($p) [get_ports "xbar${p}_credit xbar${p}_grant_*"]
  set north_out($p) [get_ports "xbar${p}_valid xbar${p}_sop xbar${p}_eop xbar${p}_end* xbar${p}_data* xbar${p}_req_*"]
  lappend functional_in {*}$south_in($p) {*}$north_in($p)
  lappend functional_out {*}$south_out($p) {*}$north_out($p)
}
set ahb_in [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready hresetn}]
set ahb_out [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
lappend functional_in {*}$ahb_in
lappend functional_out {*}$ahb_out

if {$mode ne "shift"} {

  # SOUTH: BEATS IN ON RX_CLK0-3
  # From the receive registers' mean arrival (LINK CLOCKS above).
  foreach p $ports {
    set rx [at_mean_arrival rx_clk$p]
    if {[llength $link_clocks] > 0} {
      set rx [list -clock rx_clk${p}_regs]
    }
    set_input_delay {*}$rx -max 250 $south_in($p)
    set_input_delay {*}$rx -min 30 $south_in($p)
  }

  # SOUTH: CREDIT UPDATES, NORTH: READ LINKS, REQUESTS, CREDITS AND GRANTS
  set core [at_mean_arrival core_clk]
  foreach p $ports {
    set_output_delay {*}$core -max 260 $south_out($p)
    set_output_delay {*}$core -min 0 $south_out($p)
    set_output_delay {*}$core -max 320 $north_out($p)
    set_output_delay {*}$core -min 0 $north_out($p)
    set_input_delay {*}$core -max 300 $north_in($p)
    set_input_delay {*}$core -min 0 $north_in($p)
  }

  # WEST: AHB-LITE ON HCLK
  # hresetn is released synchronously to hclk, as AMBA requires, and is timed
  # like the bus.
  set bus [at_mean_arrival hclk]
  set_input_delay {*}$bus -max 1400 $ahb_in
  set_input_delay {*}$bus -min 0 $ahb_in
  set_output_delay {*}$bus -max 1400 $ahb_out
  set_output_delay {*}$bus -min 0 $ahb_out

  # CLOCK DOMAIN CROSSINGS
  # The AHB slave crosses each access to core_clk by a request and acknowledge
  # handshake, and holds the address and data still until the other side has
  # taken them. Each crossing is bounded by one core period. Hold does not
  # apply between asynchronous clocks.
  set_max_delay 640 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}

if {$mode eq "shift"} {

  # FUNCTIONAL PORTS IN SHIFT
  # Every register runs on scan_clk, so the functional ports are given a
  # tester's budget of a fifth of the period. The tester changes inputs no
  # sooner than 500 ps after the scan clock edge, which covers the clock tree.
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_in
  set_input_delay {*}[at_mean_arrival scan_clk] -min 500 $functional_in
  set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_out
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_out
}

# SCAN
# A fifth of the 10 ns shift period on each side for the tester, which
# changes inputs no sooner than 500 ps after the scan clock edge. The flow's
# mode leaves the late scan port delays at 0 ps, for the bound below.
# It times the scan inputs from 0 ps early too, which leaves the first flop
# of every chain a margin over shift's 500 ps.
if {$mode ne "func"} {
  set scan_late [expr {$mode eq "flow" ? 0 : 2000}]
  set scan_early [expr {$mode eq "flow" ? 0 : 500}]
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 500 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_late [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival scan_clk] -min $scan_early [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_late [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]
}

# IDLE TEST AND CLOCK PORTS
# In functional mode scan_clk stops at the clock muxes that case analysis
# holds, as hclk does in shift, and it is timed as a static input against the
# running clock.
if {$mode eq "func"} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 10 [get_ports scan_clk]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_clk]
}

# In functional mode scan_en holds every scan flop on its D input, so a scan
# input is never captured and a scan output is never read, although the
# cells' SI checks and the chains' last flops still make timing paths of
# them. The chip holds these pins still in functional mode, and the ports are
# bounded like asynchronous ones, with no hold check. The bound of one hclk
# period covers the wire from the west edge to the far partition (about
# 1 mm) without repeaters sized for the core clock.
if {$mode eq "func"} {
  set_max_delay 3200 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 3200 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
# The flow's mode keeps that bound too. Its own clocks leave the partitions'
# scan ports untimed: their chains' first and last registers are timed
# against the partitions' functional clock pins, which the scan clock reaches
# only inside the partitions, and the two clock groups exclude each other.
# Without the bound, setup repair may buffer these routes with the smallest
# buffers to any length. The scan inputs therefore also arrive on core_clk,
# late only, at 0 ps.
if {$mode eq "flow"} {
  set_input_delay -clock core_clk -max 0 -add_delay [get_ports scan_in*]
  set_max_delay 3200 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 3200 -ignore_clock_latency -to [get_ports scan_out*]
}
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports hclk]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports hclk]
}

# RESETS
# core_rst_n reaches the asynchronous clears of the top's reset synchronizers,
# of the registers that hold the partitions in reset, and, through their
# clears or in test modes through the mux beside them, each partition's pin
# and the synchronizers behind it. rx_rst_n0-3 go straight to their
# partitions. Removal is the synchronizers' job, so hold is not checked.
# Assertion is bounded by one core period to the top's own flops and by two to
# the partitions, which lie up to 560 um from the pin. The reset lasts at
# least 16 cycles, so every domain is still cleared for 14.
set_max_delay 640 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
foreach p $ports {
  set_max_delay 640 -ignore_clock_latency -from [get_ports rx_rst_n$p] -to [get_pins u_port$p/rx_rst_n]
  set_false_path -hold -from [get_ports rx_rst_n$p]
}

# In functional mode each partition's release register lets it go on a
# core_clk edge once the free lists are built. Behind each partition's pin lie
# only the clears of its reset synchronizers, one in each of its domains, so
# the arrival of the release never leaves a flop unknown and only sets the
# edge on which the partition leaves reset. It is bounded by one core period,
# which keeps the edges that the specification gives. Hold is not checked: the
# registers rise once after each reset (assertions in ibuf_top hold it), and a
# removal miss at a synchronizer's first flop moves the release by one edge at
# most. In shift the mux passes core_rst_n, which the lines above time.
if {$mode ne "shift"} {
  set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_port*/core_rst_n]
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_port*/core_rst_n]
}
