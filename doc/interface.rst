Interface of ibuf_top
=====================

``ibuf_top`` takes packets from four link layers at the south edge, stores
them, and hands them to the switch crossbar at the north edge when the
crossbar grants them. Software reaches the registers through an AHB-Lite slave
at the west edge. This note gives what the testbench can see at those ports.
Packet formats, CRCs, check bits, outcomes, per-VL state and reset lengths are
in the specification and are not repeated here.

Index ``p`` is the port, 0 to 3. Budgets are the external delays against the
named clock, taken from the mean clock arrival at the block's registers.

Ports
-----

Clocks, resets and test:

==================  =====  ===  =================  ==========================
port                width  dir  clock              budget
==================  =====  ===  =================  ==========================
``core_clk``        1      in   640 ps             north edge centre
``rx_clk0..3``      1      in   639.93 ps          south edge under port p
``hclk``            1      in   3.2 ns             west edge
``scan_clk``        1      in   10 ns, shift mode  north edge centre
``core_rst_n``      1      in   asynchronous       synchronized inside
``rx_rst_n0..3``    1      in   asynchronous       synchronized inside
``hresetn``         1      in   ``hclk``           deasserted on ``hclk``
``scan_mode``       1      in   static             case analysis
``scan_en``         1      in   ``scan_clk``       shift mode only
``scan_in``         40     in   ``scan_clk``       shift mode only
``scan_out``        40     out  ``scan_clk``       shift mode only
==================  =====  ===  =================  ==========================

South, for each port:

========================  =====  ===  ==============  ======================
port                      width  dir  clock           budget
========================  =====  ===  ==============  ======================
``link{p}_valid``         1      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_sop``           1      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_eop``           1      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_end``           5      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_flow``          1      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_oport``         6      in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_data``          256    in   ``rx_clk{p}``   250 ps max, 30 ps min
``link{p}_credit_valid``  1      out  ``core_clk``    260 ps
``link{p}_credit_vl``     4      out  ``core_clk``    260 ps
``link{p}_credit_limit``  12     out  ``core_clk``    260 ps
========================  =====  ===  ==============  ======================

North, for each port:

========================  =====  ===  ==============  ======================
port                      width  dir  clock           budget
========================  =====  ===  ==============  ======================
``xbar{p}_valid``         1      out  ``core_clk``    320 ps
``xbar{p}_sop``           1      out  ``core_clk``    320 ps
``xbar{p}_eop``           1      out  ``core_clk``    320 ps
``xbar{p}_end``           5      out  ``core_clk``    320 ps
``xbar{p}_data``          288    out  ``core_clk``    320 ps
``xbar{p}_req_valid``     1      out  ``core_clk``    320 ps
``xbar{p}_req_vl``        4      out  ``core_clk``    320 ps
``xbar{p}_req_oport``     6      out  ``core_clk``    320 ps
``xbar{p}_req_blocks``    7      out  ``core_clk``    320 ps
``xbar{p}_credit``        1      in   ``core_clk``    300 ps max, 0 min
``xbar{p}_grant_valid``   1      in   ``core_clk``    300 ps max, 0 min
``xbar{p}_grant_vl``      4      in   ``core_clk``    300 ps max, 0 min
========================  =====  ===  ==============  ======================

West, AHB-Lite:

==================  =====  ===  ========  =========================
port                width  dir  clock     budget
==================  =====  ===  ========  =========================
``ahb_sel``         1      in   ``hclk``  1.4 ns
``ahb_addr``        16     in   ``hclk``  1.4 ns
``ahb_trans``       2      in   ``hclk``  1.4 ns
``ahb_write``       1      in   ``hclk``  1.4 ns
``ahb_size``        3      in   ``hclk``  1.4 ns
``ahb_burst``       3      in   ``hclk``  1.4 ns, ignored
``ahb_prot``        4      in   ``hclk``  1.4 ns, ignored
``ahb_wdata``       32     in   ``hclk``  1.4 ns
``ahb_ready``       1      in   ``hclk``  1.4 ns
``ahb_readyout``    1      out  ``hclk``  1.4 ns
``ahb_rdata``       32     out  ``hclk``  1.4 ns
``ahb_resp``        1      out  ``hclk``  1.4 ns
==================  =====  ===  ========  =========================

Once ``core_rst_n`` has been low for its minimum length, every ``core_clk``
output is known, except ``xbar{p}_data`` and the request fields
``xbar{p}_req_vl``, ``_req_oport`` and ``_req_blocks``, which are unknown
after reset until their first transfer. ``ahb_readyout`` is
high and ``ahb_resp`` low from the first ``hclk`` edge with ``hresetn`` low.

Receive beats
-------------

A beat is taken on every ``rx_clk{p}`` edge with ``link{p}_valid`` high. The
other south inputs are ignored while valid is low.

=============  =================================================================
field          meaning
=============  =================================================================
``sop``        first beat of a packet, ``oport`` is sampled with it
``eop``        last beat, ``end`` is the index of its last valid byte
``end``        odd for every legal packet, because packets are whole 2-byte units
``flow``       the beat carries a flow-control packet (sop and eop also set,
               end 5)
``oport``      crossbar output port of the packet, passed to the head request
``data``       byte ``i`` of the beat on ``data[8i+7:8i]``
=============  =================================================================

A packet is the beats from a start beat to the next end beat. A start beat
that arrives inside a packet cuts the open packet, which is counted as cut,
and opens a new one. Beats outside a packet are dropped without a count. The
receive FIFO never stalls, so there is no back-pressure signal. The link layer
must keep to the obligations in the integration notes (an idle beat in every
4,096 ``rx_clk`` cycles, and never more blocks than the credit limit allows).

Credit updates
--------------

``link{p}_credit_valid`` is a one-cycle pulse that carries one VL's FCCL in
``credit_limit`` (modulo 4,096) and the VL in ``credit_vl``. At most one update
leaves per cycle, the VLs taken in rotation. An update is sent for a VL only
while the VL is valid, and only when the new FCCL is ahead of the last one sent
by 1 to 2,047 (or when none was sent since the VL became valid). The limit
seen by the link layer therefore never moves back, except for the first update
after a reset. The link layer repeats the newest value of each VL in its own
flow-control packets.

Measured latency: a freed block reaches ``link{p}_credit_*`` in 6 cycles when
no other update waits (``credit_cycles``).

Read link
---------

A packet leaves on ``xbar{p}_*`` as consecutive beats, one per cycle while the
read-link credit lasts and no read has to wait for its bank edge. Beats of two packets never
interleave, and packets of one VL leave in their grant order.

===================  =================================================================
field                meaning
===================  =================================================================
``valid``            a beat this cycle
``sop``, ``eop``     first and last beat of the packet
``end``              index of the last valid byte in the end beat, bytes above it
                     are undefined
``data[255:0]``      the stored bytes, in the same byte order as on the south link
``data[287:256]``    check bits, eight per 64-bit lane (lane k's byte at bits
                     ``256+8k+7:256+8k``)
===================  =================================================================

Each block (two beats, the last block one or two) costs one read-link credit,
taken at the block's first beat. The counter starts at XBAR_CREDITS (32) after
``core_rst_n`` and gains one for each cycle with ``xbar{p}_credit`` high. A
block waits while the counter is zero. The crossbar must never return more
credits than blocks it has received since the reset, and the counter does not
go above XBAR_CREDITS.

Head requests and grants
------------------------

``xbar{p}_req_valid`` is a one-cycle pulse that names one committed packet:
its VL, its output port and its blocks (``ceil(bytes/64)``, 1 to 66). At most
one request leaves per cycle. Requests of one VL leave in commit order, and
each packet is requested exactly once.

``xbar{p}_grant_valid`` with ``grant_vl`` gives the crossbar's permission for
the oldest requested and not yet granted packet of that VL. Grants of
different VLs may come in any order. A port holds at most WALK_QUEUE (24)
packets that are requested and not yet started by the walker, so at most 24
requests wait for a grant. A grant counts as outstanding every request
that leaves in its own cycle or in the three cycles after it. A grant naming a
VL that has no outstanding request, or a VL at or above DATA_VLS, is ignored.
Grants and credit returns are ignored while ``core_rst_n`` is low.

The streaming latency from ``xbar{p}_grant_valid`` to the packet's first beat
has no fixed figure. The latency run measures it and reports it.

AHB-Lite slave
--------------

The slave serves 32-bit single transfers. ``ahb_sel`` with ``ahb_trans``
NONSEQ or SEQ and ``ahb_ready`` high starts a transfer. A burst is served as a
sequence of single transfers. IDLE and BUSY transfers complete at once with an
OKAY response.

Every register access crosses to ``core_clk``, so each transfer is extended by
wait states (``ahb_readyout`` low). Their number depends on the phase of the
two clocks and is not fixed, so the testbench must accept any number. Read data
is valid on ``ahb_rdata`` in the cycle in which ``ahb_readyout`` returns high.

These complete with the two-cycle AHB ERROR response (``ahb_resp`` high with
``ahb_readyout`` low, then both high):

* ``ahb_size`` other than 2, or address bits 1:0 not zero.
* An address that is not in the register map below, including a port page
  above 0x4FFF and a per-VL register of a VL at or above DATA_VLS.
* A refused quota write (see below).
* Any transfer that starts while the core is in reset, from the fall of
  ``core_rst_n`` until the AHB slave's core side has left reset after it
  (specification, Resets).
* A transfer that ``core_rst_n`` meets before its answer has crossed to
  ``hclk`` (see Where requests meet).

A write to a read-only register completes OKAY and changes nothing. Bits not
named in a register read as zero and ignore writes.

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is accepted. A
transfer in progress when ``hresetn`` falls is abandoned on the bus. If its
request had already crossed to the core, the core still completes it, so
software must treat the effect of an abandoned write as unknown.

Register map
------------

Top registers are at 0x0000 and the registers of port ``p`` at
``0x1000 * (p + 1)``.

======  ======  ================  ==================================================
offset  access  name              content
======  ======  ================  ==================================================
0x000   RO      ID                0x1BF0_0100
0x004   RO      CONFIG            DATA_VLS in bits 3:0, banks 15:8, blocks/16 31:16
0x008   RO      FREE_BLOCKS       free blocks in all banks, bits 11:0
0x00C   RO      QUOTA_CHARGE      sum over ports of the charged quota, bits 11:0
======  ======  ================  ==================================================

Port registers (offset in the port's page):

==============  ======  ==============  ==============================================
offset          access  name            content
==============  ======  ==============  ==============================================
0x000 + 4i      RW      VLARB_HIGH i    VL 3:0, weight 15:8; reset 0
0x100 + 4i      RW      VLARB_LOW i     VL 3:0, weight 15:8; reset entry i below
                                        DATA_VLS is VL i with weight 64, others 0
0x200 + 4v      RW      QUOTA v         bits 11:0; reset QUOTA_DEFAULT (52)
0x240           RW      HIGH_LIMIT      bits 7:0; reset 0, 255 means no limit
0x280 + 4v      RO      CREDIT v        valid 31, ABR 27:16, last FCCL 11:0
0x2C0 + 4v      RO      IN_USE v        bits 11:0
0x300 to 0x31C  RO      counters        good, crc error, length error, VL drop,
                                        cut, overflow, fc good, fc bad (32 bits,
                                        wrap, cleared by ``core_rst_n``)
==============  ======  ==============  ==============================================

Index ``i`` runs from 0 to 63 and ``v`` from 0 to DATA_VLS - 1. While the VL
is invalid, last FCCL in CREDIT reads zero and ABR counts the blocks received
since the reset that made it invalid.

Quota writes
^^^^^^^^^^^^

A VL's charge is the larger of its quota and its commitment, which is its
blocks in use plus ``(last FCCL - ABR) mod 4096`` while the VL is valid, and
its blocks in use alone while it is invalid. A write that lowers a quota is
always accepted. A write that raises it is refused when the sum of all charges
of all ports, with the new quota in place of the old, would exceed QUOTA_LIMIT
(1,664). QUOTA_CHARGE reads that sum.

After a core reset alone the transmitters keep the credit they held, which the
block cannot see. Software must therefore write no quota on a port until
every VL of that port reads valid in CREDIT, and the quotas in force when the
reset was asserted must have been at most QUOTA_DEFAULT (otherwise the links
are restarted with the core, see the integration notes).

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that either order is correct and the testbench
must accept both.

====================================  ==========================================================
meeting                               outcome
====================================  ==========================================================
two walkers read one bank at one      rotating priority between the walkers, the other waits a
SRAM edge                             cycle. Only the order of the two ports' beats changes
a read and a write on one bank and    never happens. Writes are decided first, 13 to 16 edges
edge                                  ahead, and reads 9 to 12. A read whose edges hold a write
                                      waits a cycle, which only delays the port's read link (an
                                      RTL assertion checks that no read meets a write)
two ports want the same bank          never happens. In each cycle the ports' primary columns
                                      are disjoint, and a port that searches its partner's
                                      column skips the bank the partner takes
a block's two beats                   the block is allocated only when both beats (or the end
                                      beat) are staged, and its beats use two consecutive edges
                                      of the bank, so no other access falls between them
link SRAM read port                   walkers first (rotating among walkers), then prefetch
                                      reads, then free-list refills
link SRAM write port                  one queued write a cycle, in arrival order. A read takes
                                      the newest queued value of its field, and a prefetch read
                                      in the same cycle as a chain write to its entry sees the
                                      write
free list push and pop in one cycle   the returned block may be given out in the same cycle.
                                      Block numbers are not visible at the ports, so the order
                                      is free
a freed block and its next write      the block returns to its free list FREE_DELAY cycles after
                                      its last read is decided, so its next write lands after
                                      that read
grant and request in one cycle        the request counts as outstanding for the grant, as do the
                                      requests of the next three cycles
grant for a VL with nothing           ignored
outstanding
credit return and block start in      both count (the counter is unchanged)
one cycle
good flow-control packet and a free   both apply: ABR is loaded from FCTBS and in use falls by
on one VL in one cycle                one. The FCCL of that cycle uses both
end beat and a free on one VL in one  both apply: in use grows by the blocks allocated less one
cycle
quota write and traffic on the VL     the write takes effect from the cycle after it reaches the
                                      port. FCCL in that cycle uses the old quota. Order free
quota write and charges of other      the refusal check uses charges a few cycles old. Traffic
ports                                 can only lower a charge, never raise it, so a stale charge
                                      can refuse a write but never accept a wrong one
quota write and a credit update       the update of that cycle uses the old quota, the next
                                      update the new one
two register accesses                 never happens, the AHB slave serves one transfer at a
                                      time
counter read and count in one cycle   the read returns the value before or after. Order free
``rx_rst_n{p}`` during a packet       the open packet is discarded and counted as cut. Beats in
                                      the receive FIFO are dropped without a count. Later beats
                                      are dropped until the next start beat. A beat on the seventh
                                      ``rx_clk{p}`` edge after ``rx_rst_n{p}`` is high and the
                                      ports have left reset (on the 133rd ``core_clk`` edge
                                      after ``core_rst_n`` rises), or later, is accepted, and a
                                      start beat before the sixth is dropped with its packet. The
                                      port's VLs turn invalid and send no update until a good
                                      flow-control packet arrives
``core_rst_n`` during traffic         all ports and the top return to reset state. A packet in
                                      flight on ``xbar{p}_*`` stops without its end beat, which
                                      is why the crossbar is reset with the core. Packets in
                                      the receive FIFOs are cut. Beats sent before the ports
                                      take them again (see the row above) are dropped without
                                      a count, and no update leaves before that
``core_rst_n`` during an AHB          the transfer ends with its own answer if that crosses to
transfer                              ``hclk`` ahead of the reset, and with ERROR otherwise. The
                                      answer is ahead when the slave's core side had it two
                                      ``hclk`` cycles or more before ``core_rst_n`` fell, and
                                      never when it had it only after the first ``core_clk`` edge
                                      after the fall. Order free in between. Its own answer is
                                      OKAY with the register's content for a read, OKAY for a
                                      write (the reset then undoes it) and ERROR for a refused
                                      quota write
``hresetn`` during an AHB transfer    abandoned on the bus, the core may still complete it
====================================  ==========================================================
