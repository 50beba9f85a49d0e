Integration notes
=================

Laugharne-IBUF is delivered as one hard block, ``ibuf_top``, which contains
four instances of the hardened partition ``ibuf_port``. The switch top level
places ``ibuf_top`` between the port link layers to its south and the crossbar
to its north, and takes it unchanged. These notes list what the chip
integrator must provide and what it receives.

Levels
------

=============  =========  ==================================================
level          instances  content
=============  =========  ==================================================
``ibuf_top``   one        64 SRAMs, buffer manager, bank crossbars, AHB-Lite
                          slave, partitions ``u_port0`` to ``u_port3``
``ibuf_port``  four       receive front end, packet pipeline, VL queues,
                          credits, VL arbiter
=============  =========  ==================================================

The partition is one block placed four times, so the four instances share one
set of views. ``DATA_VLS`` is a package constant (built with 8) and no
instance overrides it. The top routes on M1 to M7 and the partition on M1 to
M6. The outline is 4:1 with its long edges east and west (1,198.48 x
299.62 um), and the partition is 265.57 x 116.37 um. Both are derived in
Floorplan and clocking, section Partition outline.

Pin sides
---------

=======  ==========================================================================
edge     pins
=======  ==========================================================================
south    ``link{p}_*``, ``link{p}_credit_*`` and ``rx_rst_n{p}`` under partition p,
         ``rx_clk{p}`` at the middle of partition p, port 0 at the west
north    ``xbar{p}_*`` above partition p, ``core_clk`` at the centre with
         ``scan_clk`` and ``core_rst_n`` beside it
west     ``ahb_*``, ``hclk``, ``hresetn``, ``scan_mode``, ``scan_en``, ``scan_in``,
         ``scan_out``
east     none
=======  ==========================================================================

Clocks
------

===============  ==========  =========================================================
clock            period      notes
===============  ==========  =========================================================
``core_clk``     640 ps      switch core PLL. Setup uncertainty 20 ps, hold 8 ps
``rx_clk0..3``   639.93 ps   each port PHY's receive clock, asynchronous to the rest,
                             drives only its partition's receive front end
``hclk``         3.2 ns      management fabric, asynchronous
``scan_clk``     10 ns       shift mode only
===============  ==========  =========================================================

Every crossing between these clocks is inside the block (receive FIFOs with
Gray pointers, two-flop synchronizers, the AHB request and acknowledge
handshake). The integrator adds no synchronizer and declares the clocks
asynchronous to each other. ``core_clk`` reaches the latest register within
650 ps of the pin, and the block's timing views carry that latency. The
integrator balances the north and south link registers outside the block to
the mean arrival given in the views' arrival files (Hand-off views below).
The top's own constraints count the link inputs from the partition's mean
receive-register arrival in the same way.

Resets
------

All resets are asserted low and may be asserted asynchronously. Each domain
has its own reset synchronizer, and ``hresetn`` must be released on an
``hclk`` edge as AMBA requires.

=================  =================================  =====================================
reset              minimum length                     partner
=================  =================================  =====================================
``core_rst_n``     16 cycles of ``core_clk`` and of   the crossbar's own reset, asserted
                   every ``rx_clk``                   and released together
``rx_rst_n{p}``    16 cycles of ``core_clk`` and of   asserted by the link layer at every
                   ``rx_clk{p}``                      link restart of port p
``hresetn``        2 cycles of ``hclk``               the management fabric
=================  =================================  =====================================

Sequencing:

* ``core_rst_n`` and the crossbar's reset must be asserted together and
  released together, because the read-link credit counters return to
  XBAR_CREDITS (32) and any packet then in flight on the read links is cut.
* ``rx_rst_n{p}`` must be asserted at every link restart of port p, for at least
  its minimum length, before the link layer passes any beat of the new link.
  It turns the port's VLs invalid, so the block waits for the peer's first
  flow-control packet before it gives credit. Without it the peer's block
  count (restarted at 0) would meet our old ABR and last FCCL.
* ``core_rst_n`` alone, with the links up, is safe only while every VL's
  quota charge is at most QUOTA_DEFAULT when the reset is asserted, and
  software writes no quota until the VLs read valid again. In any other case
  the link layer must restart every link (``rx_rst_n{p}``) together with the
  core reset, because the transmitters keep the credit they held before it.
  Packets that a link sends before the ports take beats again are dropped
  without a count, and its next flow-control packet brings ABR back in step.
* The ports stay in reset while the free lists are rebuilt, and leave it on
  the 133rd ``core_clk`` edge after ``core_rst_n`` rises. A beat on the
  seventh ``rx_clk{p}`` edge after ``rx_rst_n{p}`` is high and the ports have
  left reset, or later, is accepted, and a start beat before the sixth is
  dropped with its packet. The block sends no flow-control update before
  the first good flow-control packet accepted after that.
* No AHB access succeeds from the fall of ``core_rst_n`` until the AHB
  slave's core side, two ``core_clk`` edges behind the ports, has left reset
  and that has crossed to ``hclk`` (each completes with ERROR). FREE_BLOCKS
  is valid from the first access that succeeds.
* ``hresetn`` resets only the AHB slave. The first transfer after it rises is
  accepted.

Link layer obligations
----------------------

* Leave at least one idle beat (``link{p}_valid`` low) in every 4,096
  ``rx_clk{p}`` cycles. The receive clock can run slightly faster than
  ``core_clk``, and the idle beats keep the 16-entry FIFO from filling.
* Never send more data blocks on a VL than the newest credit limit received
  from the block allows, counted as in the InfiniBand flow-control rules
  modulo 4,096.
* Send flow-control packets for every data VL as the link protocol requires,
  carrying FCTBS. The block grants no credit on a VL until the first good one
  after a reset.
* Repeat the newest ``link{p}_credit_limit`` of each VL in the flow-control
  packets sent to the peer. The block sends each new limit once.
* Assert ``rx_rst_n{p}`` at every link restart, as above.
* Present ``link{p}_oport`` with each start beat, already resolved.

Crossbar obligations
--------------------

* Grant only packets that were requested, one grant naming a VL, and return
  one ``xbar{p}_credit`` pulse per block received, never more than it
  received.
* Hold its reset together with ``core_rst_n``.

Scan
----

Scan is mux-D with a single ``scan_en`` and ``scan_mode``. The block stitches
40 chains: eight in each partition (``scan_in[8p+7:8p]`` to
``scan_out[8p+7:8p]``) and eight in the top (``scan_in[39:32]``). Chains
invert, because the scan flops have only an inverted output, so the pattern
generator must use the netlist to predict the shifted values. In shift mode
(``scan_mode`` and ``scan_en`` high) every clock of the block is muxed to
``scan_clk``. The reset synchronizer flops and the register that holds the
ports in reset are not on any chain, and with ``scan_mode`` high the ports
take ``core_rst_n`` directly. The integrator connects ``scan_in`` and
``scan_out`` to its test controller at the west edge and holds ``scan_mode``
low in functional mode.

Hand-off views
--------------

Both levels are routed, pass the ECO stage and are streamed to GDS in every
build. ``make handoff``, which ``make layout`` includes, writes the views
below for each level from its final database, one layout tool session for
each corner and for each mode. The partition's views are used inside the
top's build and are also handed over, since the top's GDS contains the
partition cell by reference.

=======  ===============================================  ===================================
view     file under ``build/<level>/``                    use
=======  ===============================================  ===================================
GDS      ``final.gds``                                    layout, merged with the standard
                                                          cells, with the SRAMs as empty cells
LEF      ``final_views/<level>.lef``                      abstract: outline, pins, blockages
Liberty  ``final_views/<level>_slow.lib``,                timing at SS, TT and FF in the
         ``final_views/<level>_typical.lib``,             ``func`` mode, with the clock
         ``final_views/<level>_fast.lib``                 latency to the mean register
netlist  ``final_views/<level>.v``                        routed netlist with power pins
SPEF     ``final_views/<level>_slow.spef``,               extracted parasitics of the
         ``final_views/<level>_fast.spef``                level's own nets
SDC      ``final_views/<level>_func.sdc``,                constraints of the ``func`` and
         ``final_views/<level>_shift.sdc``                ``shift`` modes for the integrator
arrivals ``final_views/<level>_slow_arrivals.txt``,       mean arrival of each clock at the
         ``final_views/<level>_typical_arrivals.txt``,    level's registers, in ps from its
         ``final_views/<level>_fast_arrivals.txt``        pin: the reference of the port
                                                          budgets, which the Liberty hides
=======  ===============================================  ===================================

The Liberty views are written without the driving cells of the inputs, which
the model would otherwise count into every arc. The SDC files keep them. The
kit's extraction rules have one process corner, so the slow and fast SPEF
files are extracted with the same rules. Figures that rest on the
typical-only SRAM views (SRAM timing, SRAM power) are estimates.
