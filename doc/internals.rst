Internal interfaces
===================

These are the signals between the units of each level and between the
partition and the top. Every signal that leaves a partition is driven by a
register in it, and every signal that enters one is registered at its input
(in ``ibuf_port``), so the partition's timing view has no combinational arc.
The top adds one transit register between the strip centre and each
partition, both ways, except on the write beats, which go straight into the
write crossbar's first station.

Partition and top
-----------------

All on ``core_clk``. A pulse is one cycle high.

===================  =====  ==================================================
signal               dir    meaning
===================  =====  ==================================================
alloc_req            out    pulse: one staged block asks for a bank
alloc_two            out    with alloc_req: the block has two beats
alloc_first          out    with alloc_req: first block of a packet
alloc_gnt            in     pulse: the oldest asking block got alloc_block
wr_valid             out    a beat for the write crossbar
wr_beat              out    0 for the block's first beat, 1 for its second
wr_block             out    block number of the beat
wr_data, wr_check    out    256 data bits and their 32 check bits
chain_valid          out    pulse: write chain_desc into the chained-packet
                            fields of chain_block's link entry
chain_vl             out    VL of the chained packet
chain_credit         in     pulse: the top took one chain write; the
                            partition starts with CHAIN_CREDITS
pf_valid             out    pulse: read chain_block's chained-packet fields
pf_block, pf_tag     out    entry to read; tag {VL, FIFO slot}, returned
pf_credit            in     pulse: the top took one prefetch read; the
                            partition starts with PF_CREDITS
pf_rsp_valid         in     pulse: pf_rsp_desc answers the read with pf_rsp_tag
wk_valid             out    pulse: a descriptor for the walker
wk_first, wk_bytes   out    first block and bytes (for a discard, 64 times the
                            blocks allocated)
wk_vl, wk_drop       out    VL; drop set for a discard
wk_taken             in     pulse: the walker took one granted packet off its
                            queue
wk_drop_taken        in     pulse: the walker took one discard off its queue
fr_valid, fr_vl      in     pulse: one block of that VL was freed
hreq_*               out    head request, registered again at the north edge
grant_valid, _vl     in     grant from the north pins
reg_valid            in     pulse: register access, reg_write, reg_addr (word
                            offset in the port's page, byte address 11:2),
                            reg_wdata
reg_budget           in     QUOTA_LIMIT less the other ports' charges
reg_ack              out    pulse: access done, with reg_err and reg_rdata
quota_charge         out    sum of this port's VL charges
===================  =====  ==================================================

Rules:

* Allocation grants come back in request order. The partition launches
  beat 0 exactly LAUNCH_DELAY + 1 cycles after alloc_gnt reaches its input
  register, and beat 1 (if any) in the next cycle. wr_valid is low in every
  other cycle.
* The allocator never grants a port in the cycle after a two-beat grant to
  that port, since the beats of the two blocks would meet on the port's bus.
* At most one chain write and one prefetch read leave per cycle.
* The partition's requested packets plus the granted packets sent and not
  yet taken stay at or below WALK_QUEUE, and its discards sent and not yet
  taken at or below WALK_DISCARDS. The walker has a queue of each size.

Packet pipeline and queues (inside the partition)
-------------------------------------------------

``ibuf_ingress`` (receive front end, FIFO, parse, CRC check, SEC-DED, write
control) talks to ``ibuf_queues`` (VL queues, prefetch, credits, arbiter,
requests, registers):

===============  ====================================================================
signal           meaning
===============  ====================================================================
end_valid        pulse: a data packet on a VL below DATA_VLS has ended and all of its
                 blocks have their block numbers
end_commit       commit (good) rather than discard
end_vl           VL
end_blocks       ceil(bytes received / 64), added to ABR
end_alloc        blocks allocated to the packet, added to in use (0 to 66)
end_first        first block (valid when end_alloc is not zero)
end_bytes        bytes stored (the packet's length when committed)
end_oport        output port from the start beat
fc_valid         pulse: a good flow-control packet, fc_vl and fc_fctbs
count_inc        one pulse per counter: good, crc error, length error, VL drop, cut,
                 overflow, fc good, fc bad (bits 0 to 7)
link_restart     level: the receive side is in reset (port VLs turn invalid)
===============  ====================================================================

A packet discarded with no block allocated gives end_valid with end_alloc 0,
and no walker descriptor follows.

On each VL, fc_valid leaves in link order with that VL's end records, so
that an ABR load never overtakes the blocks of a packet that arrived before
it. A newer flow-control packet on a VL replaces one that is still waiting,
a dropped packet with no block that arrives behind a waiting one is added
into its FCTBS, and a receive reset discards waiting flow-control packets.

Buffer manager and datapath (inside the top)
--------------------------------------------

``ibuf_bufmgr`` sends each bank a read command (valid, word address
``{index, beat}``, destination port) READ_CMD edges before the SRAM edge:
its own output register, one transit register, and the bank station. It also
sends each port the framing of each read beat (valid, start, end, end offset)
registered two edges before the north output register, with one transit
register between, so that the north register captures it with the beat's
data. ``ibuf_bufmgr`` owns the 16 link SRAMs. The datapath units
own the 48 data SRAMs, the write and read crossbars, the north registers and
the AHB slave.
