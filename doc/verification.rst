Verification plan
=================

The block is verified at the top level. The partitions are tested where they
stand, inside ``ibuf_top``, by one self-checking testbench written from the
specification and the interface note. A Python reference model predicts every
packet, counter, credit update and register read, and the bench compares the
design's ports against it cycle by cycle where the interface fixes the cycle,
and in order elsewhere. The two protocols at the heart of the block, the
credit exchange and the buffer manager's pipeline, were also model-checked in
Murphi before their RTL.

Bench runs
----------

Each run is selected with ``+test=NAME`` and is short enough for CI. Every run
ends with the reference model's checks and prints its figures. The runs in the
first table are in ``tb/ibuf_tb.sv`` now. Those in the second are still to be
written, and until they are, their cases are not covered.

================  ==========================================================================
run               what it covers
================  ==========================================================================
``workload``      all four ports at full rate, mixed lengths and VLs. Prints
                  ``FIGURE in_gbps`` and ``FIGURE out_gbps`` (aggregate, target 1600) and
                  gives the activity for power
``latency``       one packet at a time on an idle block. Prints ``FIGURE credit_cycles``
                  (target at most 6) and ``FIGURE stream_cycles``
``one_vl_5beat``  one VL on one port at full rate with 5-beat packets, enough of them to
                  fill the descriptor FIFO and the chains
``one_vl_1beat``  the same with 1-beat packets
``arbitration``   both VLArbitration tables, weight 0 entries, VLs at or above DATA_VLS
                  and the high-priority limit
``errors``        every outcome of the specification (good, CRC, length, VL drop, cut,
                  overflow, flow-control good and bad) and beats outside a packet, with the
                  counters read back
``fc_resync``     flow-control packets with FCTBS ahead of and behind ABR, lost
                  flow-control and data packets. The transmitter model checks that it
                  never holds more credit than the quota
``quota``         quota writes accepted and refused at the limit, and a quota lowered
                  below use in mid-traffic
``resets``        each receive reset alone at a different place in a packet, ``hresetn``
                  during a transfer and a transfer in its first cycle, core reset alone at
                  its minimum length, a core reset with an access inside it and a beat in
                  its first cycle, all resets together, then a link restart on every port
================  ==========================================================================

================  ==========================================================================
run to write      what it must cover
================  ==========================================================================
``collision``     traffic shaped to put two walkers on one bank and edge, two-beat blocks
                  written at 4 hops while the same port reads that bank, prefetch reads
                  in the cycle of the chain write to the same entry, and a discard that
                  meets a grant with the walker queue full
``largest``       a largest packet (4,224 bytes, 66 blocks) on each VL, and one byte more
``registers``     every register after reset, RW registers written and read back, ERROR on
                  each bad size, alignment, unmapped address and per-VL register above
                  DATA_VLS, writes to read-only registers, IDLE and BUSY transfers
``quota_moves``   quota moved between VLs while the first still holds credit, and quota
                  moved off a VL after its link restart (its blocks still in use)
``reset_random``  each reset at its minimum length from a random start state, in every
                  cycle of a receive crossing
================  ==========================================================================

The bench also holds assertions that run in every test: no read meets a write
on a bank edge (also an RTL assertion), no block is allocated twice, every
block returns to its free list, and no ``core_clk`` output is X after reset in
the four-state simulator.

Murphi models
-------------

Both models are in ``model/murphi`` and run with ``make model`` (the fragment
``model/murphi/model.mk``), which translates them with rumur, compiles the
verifier with ``cc -O2 -mcx16 -pthread`` and runs it with four threads. The
target fails on any error and keeps the trace in ``build/model/NAME.trace``. It
runs outside CI.

=============  =========  ==========  =========
model          states     rules run   time
=============  =========  ==========  =========
``credit.m``   222,747    2,634,759   about 2 s
``bufmgr.m``   2,402,524  4,503,616   about 35 s
=============  =========  ==========  =========

Credit model
^^^^^^^^^^^^

``credit.m`` is the flow-control exchange of one data VL between the peer
transmitter and our receiver. Block counts wrap at 16 (4,096 in the design,
with 8 for 2,048), the port may promise 3 blocks (QUOTA_LIMIT), the default
quota is 2, and the other VLs of the port are lumped into one charge. The peer
sends data packets of one or two blocks within its credit and flow-control
packets with FCTBS. Our link layer keeps the newest FCCL and repeats it.
Messages travel in two ordered channels (two places towards us, two towards
the peer), and either channel may lose a message. Software may write our
quota or the other VLs' charge at any time, under the refusal rule. Three
resets are modelled: core reset alone, link restart (``rx_rst_n`` with FCTBS
back to 0 and both channels emptied), and both together, at most two in a
trace so that liveness cannot lean on them.

Properties:

* No overrun: blocks in use, blocks in flight and the peer's credit together
  never exceed what the port may promise less the other VLs' charge.
* The FCCL sent never falls behind the limit the peer holds.
* A data packet that reaches us after a link restart and before any
  flow-control packet is an unexpected message, and an error.
* Liveness: from every state the peer can again hold credit for the whole
  quota (once the buffer drains), whatever resets are left.

What it found, each shown by a variant of the model:

* With ``quota - in use`` left to wrap and updates sent whenever FCCL changes,
  a quota lowered below use moves FCCL back and then far ahead (R8).
* With the charge equal to the quota, lowering one VL's quota to 0 and raising
  another's promises the same blocks twice (case e).
* If ``rx_rst_n`` leaves ABR and the last FCCL valid, the old FCCL goes out
  after the restart and the peer sends data it has no credit for (case c).
* With the specification's rule that an invalid VL's commitment is 0, a link
  restart followed by lowering that VL's quota lets software give its blocks
  still in use to another VL (finding F2). We now count the blocks in use while
  the VL is invalid.
* A core reset alone while a VL's charge is above its default leaves the peer
  with credit that the reset defaults promise again (finding F4). With
  quota writes allowed before the VL is valid again, the same happens even at
  the default quotas.

Decisions the model needed: the commitment of an invalid VL (its blocks in
use), the conditions for a core reset alone (every charge at most
QUOTA_DEFAULT, no quota write until the VLs read valid), and that data on an
invalid VL after a core reset alone is stored and counted in use.

It leaves out: more than one modelled VL (the others are one lumped charge),
packets above two blocks, the update rotation among VLs, and the CRC and
length outcomes, which change nothing in the credit state beyond a discard.

Buffer manager model
^^^^^^^^^^^^^^^^^^^^

``bufmgr.m`` is the buffer manager's pipeline cycle by cycle, at two banks of
two blocks, two ports and one VL. Each cycle runs, in order: the SRAM edge
(writes land, reads are checked), one link SRAM write per bank from its write
queue, returning link reads, free-list pushes, the partitions (commit or
discard, grant, head request with prefetch), the walkers in rotating priority,
prefetch reads and free-list refills on idle link read slots, the allocator
(which skips a port in the cycle after a two-beat grant to it, whose second
beat holds the port's bus), and new packets. It keeps the specification's tables: bank timelines of
reserved edges, link entries with their three fields, per-bank write queues
with address compare, free lists with head and next registers, descriptor
FIFO slots with pending prefetch answers, chains into the packet
DESC_SLOTS places ahead, requested packets, walker queues and walkers with
the two-cycle next-pointer loop. Idle fields are undefined, and freed blocks
forget their data and links, so a read of stale contents is an error.

Scaled constants:

==============  ======  =========  ==============================================
constant        model   design     rule
==============  ======  =========  ==============================================
hops            1, 2    1 to 4     ``|bank region - port| + 1``
WRITE_BASE      1       4          beat 0 written at WRITE_BASE + hops
READ_LEAD       6       14         beat 0 read at READ_LEAD - hops in the model
                                   (the design's READ_LEAD - 1 - hops)
FREE_DELAY      4       7          latest read edge less earliest write edge,
                                   plus one
DESC_SLOTS      2       8
WALK_QUEUE      1       16
==============  ======  =========  ==============================================

Properties:

* A block is never allocated while held, and never freed twice.
* A read never meets a write, and waits only for another read.
* Every beat read holds the data of the walked packet's own block.
* Packets reach the walker in commit order, and no queue overflows.
* Once the packets are spent the pipeline drains. A watchdog fails after 8
  cycles without progress.

What it found:

* A read can meet the second beat of a two-beat write (finding F1). Beat 1 of
  a write decided at ``d`` to a bank at the greatest hop count lands at edge
  ``d + WRITE_BASE + hops + 1``, which a read at the greatest hop count
  decided at ``d + 1`` also takes. In the design this is port 0 writing a
  two-beat block into region 3 while a read for port 0 from that bank is
  decided one cycle later. The model passes with READ_LEAD raised by one, and
  the design now has READ_LEAD 14 for the same reason.
* A discard entered the walker queue outside the WALK_QUEUE count, so a grant
  in the same cycle overflowed the queue (finding F3). A discard now takes a
  walker queue place like a head request.
* Variants confirm that the checks bite. Without the write queue's address
  compare, or with a chain written into the wrong packet, a prefetch returns
  a descriptor that was never written. With FREE_DELAY 2 a walker reads
  another packet's data. With a gap between a block's two beats, or with the
  allocator placed before the walkers, a read meets a write.
* FREE_DELAY one below the rule also passes, because the edge reservation
  keeps the next write off the read's edge. That is why the design's
  FREE_DELAY of 7 stays safe with READ_LEAD 14, one below the rule's 8.
* A link write queue of two entries was never exceeded.

Decisions the model needed:

* The order of the steps within a cycle, as above.
* A block pushed back to its free list can be given out in the same cycle.
* A discard waits in the partition for a walker queue place, and the port
  takes no new packet while one waits.
* A free-list pop while the refill read is outstanding leaves the bank
  without a free block until the answer returns.

It leaves out, to finish in under a minute: more than four packets in a trace,
packets of more than two blocks, more than one VL (so VL arbitration), the
read-link credit, the STAGE_BLOCKS overflow, chain and prefetch credits, and
the transit registers between the partitions and the centre (every latency is
one cycle unless stated above). With five packets in a trace the check runs
past five minutes.

Counterexamples as bench cases
------------------------------

=====================================================  ==================
model trace                                            bench run
=====================================================  ==================
quota lowered below use, update with wrapped margin    ``quota``
quota moved between VLs with credit outstanding        ``quota_moves``
link restart, quota moved off the restarted VL         ``quota_moves``
link restart with old ABR and FCCL kept                ``resets``
core reset alone with a quota above its default        ``resets``
two-beat write at 4 hops, read decided a cycle later   ``collision``
discard and grant in one cycle with a full walker      ``collision``
queue
prefetch read in the cycle of the chain write          ``collision``
=====================================================  ==================
