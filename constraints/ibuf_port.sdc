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

# CLOCKS
if {$mode ne "shift"} {
  create_clock -name core_clk -period 640 [get_ports core_clk]
  # 1.5625 GHz at +100 ppm
  create_clock -name rx_clk -period 639.93 [get_ports rx_clk]
}
if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Both clock muxes pass either clock while scan_mode is free, and a register
# sees exactly one of them at a time.
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk}]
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

# DRIVERS AND LOADS
# A partition pin is driven by a buffer of the top, x4 class like the port
# buffers of the switch around the block. The load is the top's first buffer
# (0.5 fF) behind up to 50 um of wire at 0.17 fF/um, about 9 fF, so 10 fF.
# Timing views are written without the driver, which the model would
# otherwise count into every arc.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT GROUPS
set south_in [get_ports {link_valid link_sop link_eop link_end* link_flow link_oport* link_data*}]
set south_out [get_ports {link_credit_valid link_credit_vl* link_credit_limit*}]
set top_in [get_ports {alloc_gnt alloc_block* chain_credit pf_credit pf_rsp_* wk_taken wk_drop_taken fr_valid fr_vl* grant_valid grant_vl* reg_valid reg_write reg_addr* reg_wdata* reg_budget*}]
set top_out [get_ports {alloc_req alloc_two alloc_first wr_* chain_valid chain_block* chain_vl* chain_desc* pf_valid pf_block* pf_tag* wk_valid wk_first* wk_bytes* wk_vl* wk_drop hreq_* reg_ack reg_err reg_rdata* quota_charge*}]
set resets [get_ports {core_rst_n rx_rst_n}]

if {$mode ne "shift"} {

  # SOUTH: BEATS IN ON RX_CLK
  # The top's budget is 250 ps max and 30 ps min at its south pins. The
  # partition keeps 15 ps less for the top's pin wire and buffer, and takes
  # the minimum as it stands, since that wire only adds delay.
  set rx [at_mean_arrival rx_clk]
  set_input_delay {*}$rx -max 265 $south_in
  set_input_delay {*}$rx -min 30 $south_in

  # SOUTH: CREDIT UPDATES ON CORE_CLK
  # 260 ps at the top's pins, plus 15 ps for the top's pin wire and buffer.
  set core [at_mean_arrival core_clk]
  set_output_delay {*}$core -max 275 $south_out
  set_output_delay {*}$core -min 0 $south_out

  # TOP: ALLOCATION, WRITES, CHAINS, PREFETCH, WALKER, REQUESTS, REGISTERS
  # Every one of these is registered on both sides. The top puts one transit
  # register (or the first write station) between the partition and the strip
  # centre, and its wire to the partition's edge can run 250 um. The partition
  # keeps 240 ps of the 640 ps cycle: about 60 ps of clock-to-output or setup,
  # 60 ps of buffers and 40 ps of wire to its pin, 20 ps of uncertainty, and
  # 35 ps for the 5% OCV on each side of its 340 ps clock tree. The top gets
  # the other 400 ps both ways. The minimum delays are 0, so the partition
  # fixes its own hold at these pins and the top adds no buffers.
  # That hold costs setup at the same inputs. A reference pin gets no common
  # path credit against the register, so at FF the buffers must cover 8 ps of
  # uncertainty, about 7 ps of hold time and 17 ps of OCV on the two clock
  # paths, and they take 2.5 to 3 times as long at SS. This fits in the
  # 240 ps, with little to spare, only once the scan mux has one arc for each
  # clock (flow/cts.tcl).
  set_input_delay {*}$core -max 400 $top_in
  set_input_delay {*}$core -min 0 $top_in
  set_output_delay {*}$core -max 400 $top_out
  set_output_delay {*}$core -min 0 $top_out

  # CLOCK DOMAIN CROSSINGS
  # The receive FIFO passes Gray pointers and reset releases between rx_clk
  # and core_clk through two-flop synchronizers, and its entries are read
  # only once the pointer has crossed. Each crossing is bounded by one core
  # period so that pointer bits stay within a cycle of each other. Hold does
  # not apply between asynchronous clocks.
  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
}

if {$mode eq "shift"} {

  # FUNCTIONAL PORTS IN SHIFT
  # Every register runs on scan_clk, so the functional ports are given a
  # tester's budget of a fifth of the period. The tester changes inputs no
  # sooner than 500 ps after the scan clock edge, which covers the clock tree.
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [concat $south_in $top_in]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 500 [concat $south_in $top_in]
  set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [concat $south_out $top_out]
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [concat $south_out $top_out]
}

# SCAN
# A fifth of the 10 ns shift period on each side for the tester, which
# changes inputs no sooner than 500 ps after the scan clock edge.
if {$mode ne "func"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_in* scan_en}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 500 [get_ports {scan_in* scan_en}]
  set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]
}

# The functional mode times the idle scan inputs from 0 ps, so the flow's
# mode does too, and hold repair covers the first flop of every chain.
if {$mode eq "flow"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
}

# IDLE TEST AND CLOCK PORTS
# In functional mode the scan ports carry nothing, and scan_clk stops at the
# clock muxes that case analysis holds. In shift the functional clocks stop
# there. They are static in functional mode, driven and read by registers of
# the chip with no logic between, and get budgets of 10 ps in and 200 ps out
# against the running clock so that every port stays constrained. A scan
# input may feed a receive-side chain flop, which the crossing bound of one
# core period then covers.
if {$mode eq "func"} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 10 [get_ports {scan_in* scan_clk}]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in* scan_clk}]
  set_output_delay {*}[at_mean_arrival core_clk] -max 200 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]
}
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {core_clk rx_clk}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {core_clk rx_clk}]
}

# RESETS
# core_rst_n and rx_rst_n reach only the asynchronous clears of the reset
# synchronizers, in both clock domains. Their assertion is bounded by one core
# period.
set_max_delay 640 -ignore_clock_latency -from $resets
# Removal is the synchronizers' job, so hold is not checked.
set_false_path -hold -from $resets
