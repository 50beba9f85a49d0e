Verification plan
=================

The block is verified at the top level. The partitions are tested where they
stand, inside ``ibuf_top``, by one self-checking testbench (``tb/ibuf_tb.sv``)
written from the specification and the interface note. A Python reference
model (``model/ibuf_model.py``) generates the bench's inputs and expected
values in ``tests/cases/``, and the bench compares the design's ports against
them cycle by cycle where the interface fixes the cycle, and in order
elsewhere. The two protocols at the heart of the block, the credit exchange
and the buffer manager's pipeline, are also model-checked in Murphi. The same
runs serve the partition, with the bench's instance ``dut.u_port0`` as its
scope.

Bench runs
----------

The runs are listed under ``plusargs`` in ``designs/ibuf_top.json`` and
``designs/ibuf_port.json``. ``make sim`` runs each of them in the four-state
simulator, and CI runs them through the sign-off command at both levels.
Every run compares every read-link beat (data, check bits, start, end and end
offset) with the packet sent, checks each credit update, head request and
register read, and ends with these checks: FREE_BLOCKS back at 2,048, the
good, cut, overflow and flow-control counters within their expected ranges,
every requested packet granted and delivered, every read-link credit
returned, and each valid VL's FCCL at rest equal to the blocks sent plus its
quota. With every credit update, the credit that all transmitters hold
together must stay within QUOTA_LIMIT. Runs driven by a script of the model
read every counter and credit register against the model before that, and
``errors`` and ``quota``, whose scripts end with those reads at rest, do not
read them again. A watchdog fails any run that takes more than 60,000 core
cycles.

==================================  ============================================================
run                                 what it covers
==================================  ============================================================
``+test=workload``                  all four ports at full rate with mixed lengths and VLs,
                                    grants as the crossbar model chooses. Prints ``FIGURE
                                    in_gbps`` and ``FIGURE out_gbps`` (aggregate, target 1600)
                                    over a window of 2,800 cycles, the goal figure, and gives
                                    the activity for power. After the window the ports send
                                    short packets with an idle rx cycle between the two beats
                                    of every block while grants flow, and each port must have
                                    sent at least 50 such gaps
``+test=latency``                   one packet at a time on each port on an idle block, four
                                    rounds over the VLs, each grant given at once. Prints
                                    ``FIGURE credit_cycles`` (target at most 6) and ``FIGURE
                                    stream_cycles``. It also takes the shortest path from a
                                    packet's last grant to its first read. Before the packets,
                                    VL 0 of port 0 is lowered to 22 while its credit is
                                    outstanding, so that raising VL 1 to 82 must answer ERROR
                                    with QUOTA_CHARGE left at 1,664
``+test=one_vl``                    every port on VL 0 alone (quota 300), first with 5-beat
                                    packets and then with 1-beat packets, each measured over
                                    600 cycles. Fails below 1590 Gb/s in or out in either
                                    part. Then port 0 queues 60 two-beat packets with its grants
                                    held and gets every request granted at once. Prints
                                    ``FIGURE short_chain_gbps`` from the first beat of these
                                    packets to the last and fails below 397.5, a quarter of the
                                    aggregate limit, because only port 0 sends
``+test=errors``                    the register map from reset (see below), then every
                                    outcome of the specification (good, CRC, length, VL drop,
                                    cut, overflow, flow-control good and bad) and beats outside
                                    a packet, and the largest packet (4,222 bytes, 66 blocks)
                                    with one of 4,226 bytes, on VL 0 of every port and on VLs
                                    1 to 7 spread over the ports (``tests/cases/errors.hex``)
``+test=fc_resync``                 flow-control packets with FCTBS ahead of and behind ABR,
                                    lost flow-control and data packets
                                    (``tests/cases/fc_resync.hex``). The transmitter model
                                    checks that it never holds more credit than the quota.
                                    Then VL 3 of port 0, empty with ABR 1,000, has its link
                                    restarted. No update may leave before the first
                                    flow-control packet, which must bring FCCL back to the
                                    quota with ABR 0 in CREDIT
``+test=quota``                     quota writes accepted and refused at the limit, a quota
                                    lowered below use in mid-traffic, a quota moved between VLs
                                    while the first still holds credit, and a quota moved off a
                                    VL after its link restart with its blocks still in use
                                    (``tests/cases/quota.hex``)
``+test=arbitration``               both VLArbitration tables, weight 0 entries, a weight above
                                    64, VLs at or above DATA_VLS and the high-priority limit,
                                    checked as the order of head requests. A table entry is the
                                    last register written before the traffic
``+test=resets +seed=1``            from a random start state, every reset at its minimum
``+verilator+rand+reset+2``         length: each receive reset alone in each of the six rx
                                    cycles from a start beat onwards, ``hresetn`` in each of
                                    the first four ``hclk`` cycles of a transfer and a transfer
                                    in its first cycle, the core reset alone in each of five rx
                                    cycles from a start beat with a read of ID in flight, a
                                    longer core reset with an access inside it and a beat in
                                    its first cycle, all resets together, then a link restart
                                    on every port. A packet that starts while ``core_rst_n`` is
                                    low must be neither counted nor delivered
``+test=collision``                 every port with its grants held sends its whole credit in
                                    one-block packets, so that each VL links packets and every
                                    port writes and reads banks of other regions. Port 1
                                    starts 311 cycles ahead of the others, so that it spills
                                    into region 2 and later prefetches descriptors from
                                    there. After a link
                                    restart of ports 1 to 3, port 0 takes the quota of their
                                    VLs 6 and 7 and, with its grants held, stores 694 blocks,
                                    more than its region holds, while ports 1 to 3 send short
                                    packets with one in five bad. Ports 2 and 3 in turn get no
                                    read-link credit back for 200 cycles, so that their walker
                                    queues fill and discards meet grants there
``+test=collision +short_fill``     ``collision`` without the first phase, with 52 one-beat
                                    packets on VL 1 of port 0 among the 694 blocks it stores,
                                    so that the staging buffer runs nearly full at one beat a
                                    cycle. No packet within credit may be lost
``+test=ro_writes``                 a write to every read-only register (ID, FREE_BLOCKS,
                                    CREDIT, IN_USE, a counter) completes OKAY and changes
                                    nothing (``tests/cases/ro_writes.hex``)
``+test=few_banks``                 the free blocks are left in six banks of one column pair, then
                                    all four ports send 64 two-beat and then 64 one-beat packets
                                    from the same cycle. No packet within credit may be lost.
                                    Then port 3 stores more than regions 3, 0 and 1 hold, so
                                    that it also reads every bank of region 2 (below)
==================================  ============================================================

The register part of ``errors`` runs before any flow-control packet, so that
every VL is still invalid. It reads ID, CONFIG, FREE_BLOCKS and QUOTA_CHARGE
and two registers of each port at their reset values, writes an entry of each
arbitration table on each port (index bits 0 to 5 over the four ports, with
bits that no field holds set) and HIGH_LIMIT with bit 8 set, and reads them
back. It expects the ERROR response for every other size, for address bits 1:0
not zero, for unmapped addresses in the top page, pages 5 to 15 and the port
pages, and for per-VL registers of VLs 8 to 15. IDLE and BUSY transfers to
RW registers must complete OKAY at once and change nothing, and reads with
``HTRANS`` SEQ are served like single transfers.

The ``collision`` run has no checks beyond the common ones, so we confirmed
its cases once by counting them inside the design. Port 0 took 342 blocks
outside its region, and every port read banks of at least two other regions.
The banks of region 0 were not all ready to pop in about 1,300 cycles, two
walkers met on a bank edge in about 2,000 cycles, reads waited for writes in
about 600, and discards met a grant in 32 to 34 cycles on each of ports 1 to
3. Prefetch reads in the cycle of a chain write to the same entry were not
counted.

The bench also asserts in every run that an ERROR response takes two cycles,
that no credit update or grant names a VL at or above DATA_VLS, and that no
``core_clk`` control output is X after reset. The RTL's own assertions run with
it, among them that no read meets a write on a bank edge
(``a_no_read_under_write`` in each bank and ``double_booking`` in the
scheduler), that each bank's free list pops only a known block, and that no
queue overflows. The bench turns them off until the power-on reset has acted,
since a run may start from random state.

The receive clocks can be slowed with ``+rx_period_ns=N`` on any run. The
gap phase of ``workload`` passed with an rx period of 0.7 ns. Runs with a
throughput check fail at such a period.

In the four-state simulator the resets run starts from X. A random start
there takes ``--two-state=random:N --two-state-module ibuf_top`` on the
simulator's command line, and passed for N of 1 to 3.

Run record r05 comes from a bench of the buffer manager alone, which drove
all four ports at one beat per cycle with no gap between packets for 20,000
cycles a seed and counted allocator misses and staging overflow. That bench
is not in the repository, so the record cannot be repeated from a clean
checkout. ``workload`` is the nearest run that is.

The eleven runs must stay within 40 s together, since the gate-level run
and the mutants repeat them. About 45% of their cycles are register
accesses, and the slave takes eight ``hclk`` cycles (40 core cycles) for
each access to a port register, so we shortened the phases around them
instead of the accesses:

* A transfer starts on the falling ``hclk`` edge where the previous one
  ended, one ``hclk`` cycle earlier than before.
* ``errors`` and ``quota`` no longer read again at the end what their
  scripts have just read against the model.
* ``one_vl`` measures over windows of 600 cycles after 200 cycles of
  settling, the gap phase of ``workload`` sends its packet set once (each
  port still sends more than 120 gaps), ``arbitration`` grants every eight
  cycles instead of every 16, and ``resets`` runs 400 cycles after the last
  link restart instead of 600.

Every check, FIGURE line and directed phase stays. The CPU seconds below
come from the sign-off command, with the earlier bench and this one run in
the same quarter of an hour on a machine loaded well above its core count.
At the load of the first reading (43.5 s for the earlier bench) the same
ratio gives about 39 s, just within the budget, so a heavily loaded machine
can still push it over.

==================================  ==========  ==========  =======  =======
run                                 cycles      cycles      s        s
                                    before      after       before   after
==================================  ==========  ==========  =======  =======
``workload``                        5,659       5,162       4.1      4.8
``latency``                         2,179       2,072       2.2      1.5
``one_vl``                          6,099       4,922       5.2      4.3
``errors``                          10,654      9,012       8.3      7.2
``fc_resync``                       6,179       5,847       4.6      4.4
``quota``                           8,484       7,132       6.9      5.5
``arbitration``                     7,674       6,652       6.5      5.4
``resets``                          6,499       6,122       5.4      5.2
``collision``                       6,999       7,227       5.3      6.3
``collision +short_fill``           5,004       4,892       4.4      3.2
``ro_writes``                       1,394       1,297       1.2      1.5
total                               66,824      60,337      54.1     49.0
==================================  ==========  ==========  =======  =======

The seconds of single runs vary by a fifth from one reading to the next at
that load, so the cycle counts are the better comparison. The last reading
of this bench, on a lighter load, took 36.9 s.

Free blocks in few banks
^^^^^^^^^^^^^^^^^^^^^^^^

``+test=few_banks`` joined both lists of runs after the readings above,
and the twelve runs then took 53 s in the sign-off command on a loaded
machine, over the 40 s budget.

* Before the links come up, the quotas are moved so that VL 0 of port 0 may
  take 1,408 blocks and VL 1 of every port 64, and every other VL none.
* With every grant held, port 0 stores 22 packets of 64 blocks. Their
  two-beat blocks are granted every second cycle, so they fill the columns of
  one parity first. VL 1 of every port then stores 32 packets of two blocks,
  and FREE_BLOCKS must read 384.
* VL 1 is granted and freed while VL 0 of port 0 stays held. FREE_BLOCKS
  must read 640, and the free blocks then lie in banks 5, 7, 9, 11, 13 and 15.
* Every port sends 64 packets on VL 1 from the same core cycle, first of two
  beats and then of one beat. Every packet must be delivered and every
  overflow counter must stay at zero.
* The quota of VL 0 moves from port 0 to port 3. With every grant held,
  ports 0, 1 and 3 store their VL 1 quota and port 3 then stores 1,408
  one-beat packets on VL 0, so that FREE_BLOCKS must read 448. Regions 3, 0
  and 1 hold 1,536 blocks, and region 2 comes last in port 3's search, so at
  least 64 of its blocks lie there.

On the RTL before commit 30bfad4 the two-beat packets passed, and with
one-beat packets ports 0, 1 and 3 overflowed and lost 6, 11 and 11 packets
within their credit::

    BENCH FAIL port 3 VL 1: packet 3531 (oport 54, 1 blocks) skipped by the requests (cycle 6497, 4158400)

Since the free lists give a block in every cycle and the allocator
searches all four columns, the run passes.

Weaknesses that no test covers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These were found by reading the design and the constraints. No run makes
them happen, so they stand as risks, not as results:

* The sign-off command builds the bench without assertions, so the RTL's
  own assertions are checked only in the four-state simulator and in builds
  made with assertions by hand.
* The gap phase of ``workload`` does not count how often a read and a write
  actually meet on a bank edge around a gap.
* The partition's chain-write queue holds 16 entries and relies on the top
  returning chain credits within its loop. A top that returns them slowly
  could overflow it, and no run slows them.
* A descriptor prefetch that meets the freeing of the same block is not
  guarded in the RTL. No run makes the two meet.
* The constraints bound the assertion of ``core_rst_n`` to the partitions'
  synchronizers by two core periods, so the partitions may leave reset up
  to three cycles after the top. The bench releases every level in the
  same cycle.
* A core reset alone is safe only if every VL's quota charge was at most
  QUOTA_DEFAULT when it was asserted (doc/integration.rst). The bench
  keeps to that rule and does not break it.
* With the power-on wait of ``resets`` cut to 150 cycles, one trial lost a
  packet (``port 2 VL 7: packet 1294 (oport 46, 2 blocks) skipped by the
  requests``) about 350 cycles after a core reset alone, before that VL's
  first flow-control packet. The bench allows losses only in the first 320
  cycles after a core reset. Whether the window or the RTL is wrong was not
  settled, and the committed run keeps the longer wait.
* No run reads banks 1, 3, 4 or 6 on ports 2 and 3, or region 0 on port 1,
  so a fault in those paths of the read crossbar would go unseen (found
  with a probe of the read crossbar in a scratch build).
* The Murphi model of the buffer manager does not hold the free lists'
  chained refill or the one-cycle hold of a pushed free link before it
  joins the link write queue. Those are checked by RTL assertions and the
  bench alone.

Strength of the bench
---------------------

The sign-off command draws mutants of the RTL and measures coverage from the
same runs (``--only mutants`` and ``--only coverage``). The draw depends only on
the RTL, so both columns judge the same 50 mutants.

==================================  ==================  ==================
figure                              committed bench     this bench
==================================  ==================  ==================
mutants caught, all modules (85%)   17 of 30            25 of 30
mutants caught, control (70%)       12 of 20            15 of 20
lines covered (90%)                 96.4%               99.7%
branches covered (90%)              90.2%               98.2%
runs, CPU seconds together (40)     10, 37.8            9, 39.6
==================================  ==================  ==================

Both columns were measured on an earlier RTL. The RTL's timing changes
(commits d6ac70f and b699d66) move the draw, and on the RTL of commit
6dac592 CI's run caught 23 of 30 over all modules, against the 85% that
sign-off asks, while the control-logic draw passed.

On the present RTL the bench of this note catches 26 of 30 over all
modules and 14 of 20 in control logic, against 23 and 15 for the
bench before it. The new catches come from where blocks are placed, not from
new checks, since every beat was already compared:

* Port 1 starts the first phase of ``collision`` ahead of the others. It
  spills into region 2 and prefetches descriptors of VL 0 from there, and it
  takes blocks there next to the ones port 2 has taken, so a grant that
  reads the free-list head of the neighbouring bank hands out a block in use.
* Port 3 reads bank 10 in ``collision``, and port 0 reads bank 13 in
  ``collision +short_fill``, which the bank's read destination and the read
  chain's data bits need.

These rest on the exact cycle of each grant, and a change in the timing of
either run can lose them again. We counted the reads with a probe of the
design's internals in a scratch copy of the bench, which the committed bench
does not have. With port 1 ahead by 300 cycles the draw caught 25 (the
allocator's grant index of port 1 survived), and with 64 quiet cycles in
place of 96, port 3 no longer read bank 10.

On the RTL of commit 30bfad4 port 3 no longer read bank 10 in ``collision``,
and the draw caught 24 of 30. The same probe of the read crossbar showed that
no run read banks 1, 3, 4 and 6 on ports 2 and 3, banks 8 and 10 on port 3,
or region 0 on port 1. The last phase of ``few_banks`` now puts blocks of
port 3 in region 2 by the buffer's capacity instead of the timing of a grant,
and with bit 160 of bank 10 stuck at 0 on port 3's read chain it fails with::

    BENCH FAIL port 3 VL 0 oport 13: beat 0 of packet 1977, byte 20 is ce, expected cf (cycle 13501, 8640960)

The phase adds about 3,000 cycles to ``few_banks``, and the twelve runs took
53 s in the sign-off command. The other pairs of port and region listed above
are still unread. With this bench the draw on the RTL of commit 30bfad4
catches 25 of 30 over all modules and 14 of 20 in control logic.

The surviving mutants need cases that no run of this length reaches:

* A write-queue read of the third link write of bank 11, and a free-list push
  of bank 9 on the second lane, when two walkers free blocks of that bank in
  one cycle.
* The arbiter's match of VL 5 for one table entry of port 3, which leaves a
  stale candidate that the head check drops, so it costs only rate.
* The core reset synchronizer of port 2's receive side without its
  asynchronous clear. The receive side then enters reset one rx edge late, and
  the beat it may take in that edge is cleared with the pointers. With the
  clear removed on all four ports, ``resets`` passed for seeds 1 to 3. The
  run now checks that a packet started inside a core reset is dropped, which
  a receive side that never sees the core reset fails.
* The allocator's fourth column taken as usable in every region. This
  differs only when a port finds no usable bank in its first three columns
  and the fourth column's bank in its own region is closed, which needs the
  free blocks in one column under one-beat traffic.
* The receive FIFO's full flag stuck low. The FIFO fills only when the link
  layer leaves out its idle beats, and at the clocks' offset it gains one
  entry in about 9,000 cycles.
* A port yielding its link write to a port whose head block starts a packet,
  and a free list asking for a refill it does not use. Both cost only rate.
* Chain writes of two ports to bank 8 in one cycle, and the link-read busy flag
  of the scheduler, which need a prefetch or refill on the bank of a walker's
  read in the same cycle. The earlier bench caught the busy flag in
  ``collision +short_fill`` by its timing alone.

The points still not covered are the hclk state machine's default branch (no
state code outside the five is reachable after ``hresetn``), the scan side of
the clock mux, the saturation of a port's charge sum above 4,095, the counts
of packets over 255 beats (the bench's packet table holds 8 bits of beats),
a cut with no block folded into a waiting flow-control record, and rare
steps of the arbiter's high-priority count, the prefetch counts and the
walker's hold queue.

Checks on the layout
--------------------

=================================  ==========================================================
check                              what it covers
=================================  ==========================================================
``checks/floorplan_check.py``      on each level's placed DEF: placed utilization at most 68%,
                                   the four partitions and the channels between them (at most
                                   12 um), macro orientation (R0 or MY only), every pin placed
                                   on its edge and at or below the level's top layer, the
                                   routing layers in the flow settings, the scan swap (no
                                   plain flop left) and eight chains traced from ``scan_in``
                                   to ``scan_out`` covering every scan flop. It was seen to
                                   fail on a layout with one link SRAM turned by 90 degrees
``checks/flow_gate.py``            the flow's summary of each level (setup and hold slack,
                                   unconstrained endpoints, unmatched constraints, placement
                                   errors, unconnected supply pins, and at the route stage
                                   unrouted nets and router violations) against
                                   ``signoff/pending``
``make lec``                       equivalence of each level's placed netlist with ``rtl/``,
                                   with scan held off and the partitions and SRAMs as boxes
                                   at the top (``tools/README.rst``)
=================================  ==========================================================

Checks on the routed design
---------------------------

Five checks of our own read the routed netlists (``build/LEVEL/final.v``),
their parasitics and the sign-off command's reports. Each prints a PASS or
FAIL line at the end and exits non-zero on a failure, and an input it cannot
read is a failure too. ``make test`` runs the scan shift, the reset check,
flat timing and the clock check on the routed netlists (the steps
``netlist-checks`` and ``timing-checks``). ``make signoff`` runs the same
checks and then the IR share, after the sign-off command has run at both
levels.

Scan shift
^^^^^^^^^^

``checks/scan_shift.py LEVEL NETLIST`` reads one level's flat netlist and the
chain count and first ``scan_in`` bit from its flow settings (bits 0 to 7 in
the partition, 32 to 39 at the top). It first traces every chain from its
``scan_in`` bit, through buffers and inverters, from ``SI`` to ``QN`` of each
scan flop, to its ``scan_out`` bit. A chain that breaks, forks, ends on
another ``scan_out``, enters a partition or meets a flop twice is a fault, and
so is a scan flop on no chain, a scan flop without a net on ``SE``, or a chain
whose length is outside the even split of the flops. At the top, each
partition's chain ``c`` of ``u_port{p}`` must be reached from ``scan_in[8p+c]``
alone and reach ``scan_out[8p+c]`` alone.

It then shifts 128 pattern bits through every chain in the simulator, with
``scan_mode`` and ``scan_en`` high and a 10 ns scan clock. The pattern is 0011
repeated, with a window of zeros that holds a single 1 at a place of each
chain's own, so that a chain one flop long or short, or two chains crossed,
show at ``scan_out`` against the traced length and inversion parity. The
kit's RVT cell models stand in for the LVT and SLVT cells, and flop outputs get
10 ps of delay, because at zero delay a flop whose clock passes fewer buffers
than its neighbour's could race it. At the top each partition is replaced by
one plain flop a chain. The check fails on any fault of the trace, a chain
that does not shift cleanly, a simulator exit other than 0, a bench that does
not finish, or a simulation longer than the timeout (one hour by default).

Reset check
^^^^^^^^^^^

``checks/xcheck.py LEVEL NETLIST`` simulates the gate netlist from unknown in
the four-state simulator, with the same cell models. The clocks run at the
function bench's phases, so the receive clocks drift against ``core_clk``.
Every input is low except ``ahb_ready``, which idles high. ``hresetn`` is
released after two ``hclk`` cycles, and ``core_rst_n`` and every ``rx_rst_n``
together once ``core_clk`` and each ``rx_clk`` have had 16 edges. Every bit of
every control output is then sampled on each falling edge of ``core_clk`` for
50 cycles, and an X or Z fails the check with its port, bits and first cycle.
It also fails on a simulator exit other than 0, a bench that does not finish
its cycles, a missing netlist, a netlist line it cannot parse, or a timeout
(one hour by default). At the top the partitions are the partition's routed
netlist, which ``make`` passes with ``--partition``, or else its RTL.

A control output is every output not listed as data in ``DATA`` in
``checks/xcheck.py``. ``--data`` adds patterns for one run, and the log
prints them.

==============  ==================================================================
level           outputs taken as data
==============  ==================================================================
``ibuf_port``   ``wr_data``, ``wr_check``, ``wr_block``, ``reg_rdata``,
                ``scan_out``, ``hreq_vl``, ``hreq_oport``, ``hreq_blocks``,
                ``chain_block``, ``chain_vl``, ``chain_desc``, ``pf_block``,
                ``pf_tag``, ``wk_first``, ``wk_bytes``, ``wk_vl``
``ibuf_top``    ``xbar0_data`` to ``xbar3_data``, ``ahb_rdata``, ``scan_out``,
                ``xbar*_req_vl``, ``xbar*_req_oport``, ``xbar*_req_blocks``
==============  ==================================================================

The payload fields of valid-qualified transfers are in this list because
their registers have no reset, so they stay unknown until the first transfer.
This is a known weakness. A payload that is still unknown when its valid rises
is not seen by this check, and only the bench's own traffic covers it.

Flat timing
^^^^^^^^^^^

``checks/flat_timing.sh`` runs ``checks/flat_timing.tcl`` in four sessions of
the layout tool's timer (four threads each), one for each mode (func and
shift) and corner (slow and fast), since a session with several corners mixes
their views. Each session reads the standard cells at its corner (exactly one
library for each cell group and threshold voltage), the SRAMs' typical
views, and both routed netlists, linked as one design with the partition's
netlist under all four instances. It reads the top's parasitics
(``final.spef``) and the partition's at each ``u_port`` instance. A net that
is only partly annotated fails, since it means that a parasitics file does not
match its netlist. So does any loaded net without parasitics, other than the
constant nets of tie cells, and the names go to
``build/flat/MODE_CORNER_unannotated.txt``.

The top's constraints are then read in the session's mode, with propagated
clocks, on-chip variation from their derates (5%, and 10% on the SRAMs), and
clock reconvergence pessimism removed. The check takes the worst setup slack
at the slow corner and the worst hold slack at both, and it fails on a
negative slack, a check with no constrained path, or a result that a session
did not print. Reports of the worst paths are written to ``build/flat``.
``FLAT_DEVELOPMENT=1`` runs the script on the placed netlists without
parasitics, and such a run never passes.

Clocks
^^^^^^

``checks/clocks.tcl`` loads the same design in functional mode at the corner
that ``FLAT_CORNER`` names, and ``make`` runs it at both. A register's arrival
is the mean of its early and late arrival, which takes out the derates, and
its insertion is the late arrival. Skew is the spread of the arrivals over the
registers named. The idle ``scan_clk`` input is not timed as data here,
because the clock muxes would pass it on to the clock pins.

===============================================  ===============================
item                                             limit
===============================================  ===============================
``core_clk`` insertion at the latest register    650 ps
``core_clk`` skew over the chip                  120 ps
``core_clk`` skew within each partition          60 ps
``rx_clk0`` to ``rx_clk3`` insertion             380 ps
``rx_clk0`` to ``rx_clk3`` skew                  60 ps
48 data SRAMs and 16 link SRAMs, clock pin       -60 ps, within 15 ps at the slow
against the mean ``core_clk`` register arrival   corner (shown only at fast)
hold buffers (cells named ``hold<N>``), share    under 7%, and a level with none
of the standard-cell area of the top and of      fails
``u_port0``
===============================================  ===============================

It also fails on a register clocked on a falling edge, a clock that reaches
no register, an SRAM count other than 48 and 16, or a clock pin without an
arrival.

IR share
^^^^^^^^

``checks/ir_share.py`` reads the sign-off command's report of each level
(``build/signoff/ibuf_port/report.json`` and
``build/signoff/ibuf_top/report.json``). It takes the static IR drop of every
rail from the ``ir`` check, in percent of the supply, and adds the
partition's and the top's on each rail against the 2% limit. A level over its
own share (0.8% and 1.2%) is noted but does not fail here, because the
sign-off command judges each level's share. The check fails with an error on
a missing or unreadable report, a report of the other level, a missing ``ir``
check, a rail without a drop, a missing ``ir_drop_pct`` figure or one that
differs from the worst rail, and rails that differ between the levels.

Planted faults
^^^^^^^^^^^^^^

Each check was seen to fail on these faults:

==========================  ==================================================
check                       planted fault
==========================  ==================================================
scan shift                  a chain cut, two flops swapped across chains, two
                            adjacent flops swapped, a flop's scan enable
                            undriven or tied low, and two partition scan
                            inputs crossed at the top
reset check                 ``wk_valid`` undriven, ``ahb_readyout``
                            undriven, a missing file, an unparsed line, a
                            timeout, and a simulator exit of 1
flat timing and clocks      a missing parasitics file or netlist, a missing
                            fast library, a bad mode name, the top's
                            parasitics given for the partition, parasitics
                            from before the clock tree, and one clock net
                            deleted from the parasitics
IR share                    made-up reports with 0.93 + 1.15 = 2.08%, and a
                            missing report, check, rail or figure
==========================  ==================================================

Results on routed netlists
^^^^^^^^^^^^^^^^^^^^^^^^^^

===========  =============  ======================================
check        level          result
===========  =============  ======================================
scan shift   ``ibuf_port``  pass, 8 chains of 3,834 flops, 20 s
reset check  ``ibuf_port``  pass, 7 s
===========  =============  ======================================

Nothing else has run on routed netlists yet. The scan shift and the reset
check of the top, flat timing, the clock check and the IR share are still to
run.

Murphi models
-------------

Both models are in ``model/murphi`` and run with ``make model`` (the fragment
``model/murphi/model.mk``), which translates them with rumur, compiles the
verifier with ``cc -O2 -mcx16 -pthread`` and runs it with four threads, each
model under a five-minute limit. The target fails on any error and keeps the
trace in ``build/model/NAME.trace``. It runs outside CI. The last run:

=============  ==========  ============  ===========
model          states      rules fired   time
=============  ==========  ============  ===========
``credit.m``   222,747     2,634,759     about 1 s
``bufmgr.m``   2,181,325   4,007,196     about 31 s
=============  ==========  ============  ===========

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
quota or the other VLs' charge at any time, under the refusal rule, which
charges each VL the larger of its quota and its commitment (in use alone
while the VL is invalid). Three resets are modelled: core reset alone, link
restart (``rx_rst_n`` with FCTBS back to 0 and both channels emptied), and
both together, at most two in a trace so that liveness cannot lean on them.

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
* With an invalid VL's commitment taken as 0, a link restart followed by
  lowering that VL's quota lets software give its blocks still in use to
  another VL (finding F2). The blocks in use now count while the VL is
  invalid.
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
discard, grant, head request with prefetch), the allocator, the walkers in
rotating priority, and prefetch reads and free-list refills on idle link read
slots. The allocator runs ahead of the walkers, because writes are decided
first. It gives each port the bank of its primary column when that bank is
usable, or else the other port's primary bank when the other port does not
take it, and it skips a port in the cycle after a two-beat grant to it,
whose second beat holds the port's bus. A read then waits for any write or
read on its edges, including a write granted in the same cycle.

The model keeps the specification's tables: bank timelines of reserved edges,
link entries with their three fields, per-bank write queues with address
compare, free lists with head and next registers, descriptor FIFO slots with
pending prefetch answers, chains into the packet DESC_SLOTS places ahead,
requested packets, walker queues and walkers with the two-cycle next-pointer
loop. Idle fields are undefined, and freed blocks forget their data and
links, so a read of stale or unwritten contents is an error.

Scaled constants:

==============  ======  =========  ====================================================
constant        model   design     rule
==============  ======  =========  ====================================================
hops            1, 2    1 to 4     ``|bank region - port| + 1``
WRITE_BASE      2       12         beat 0 written at WRITE_BASE + hops
READ_LEAD       3       14         beat 0 read at READ_LEAD - hops in the model (the
                                   design's READ_LEAD - 1 - hops)
FREE_DELAY      1       4          latest read edge less earliest write edge, plus one
                                   (1 in both)
COMMIT_WAIT     1       none       extra cycles from a packet's last grant to its end.
                                   One is the least that puts its first read twice the
                                   largest hop count less one cycles after that grant
                                   (3 in the model, 7 in the design)
DESC_SLOTS      2       8
WALK_QUEUE      1       24
==============  ======  =========  ====================================================

Properties:

* A block is never allocated while held, and never freed twice.
* A read never meets a write, and a write never finds a read on its edges.
* Every beat read holds the data of the walked packet's own block, which is
  also how a read that lands before its block's write shows.
* Packets reach the walker in commit order, and no queue overflows.
* Once the packets are spent the pipeline drains. A watchdog fails after 8
  cycles without progress.

What the writes-first model shows, each by a variant that fails:

* With the walkers placed before the allocator, as in the plan, a write
  finds a read on its edge.
* With READ_LEAD one higher, a read can land beyond the earliest write edge,
  and a write decided a cycle later finds it there.
* With no wait between a packet's last grant and its end (COMMIT_WAIT 0), a
  read of the far bank lands before the block's write (finding F5). In the
  design this is the rule that the first read of a packet follows its last
  grant by at least seven cycles.
* With beat 1 of a two-beat write not reserved, a walker reads a beat that
  was never written.

The model of the earlier reads-first schedule found the case of finding F1
(a read meeting the second beat of a far two-beat write, fixed by
READ_LEAD 14) and finding F3 (a discard outside the WALK_QUEUE count). Its
variants showed that the write queue's address compare, the chain target,
FREE_DELAY and the two consecutive beats of a block are each needed, and
that a link write queue of two entries was never exceeded. In the
writes-first model, a variant without the address compare on the
chained-packet field passes, so the model no longer reaches a prefetch read
that meets a queued chain write. That case rests on the RTL and the
``collision`` run, which is missing.

Decisions the model needed:

* The order of the steps within a cycle, as above.
* A block pushed back to its free list can be given out in the same cycle.
* A discard waits in the partition for a walker queue place, and the port
  takes no new packet while one waits.
* A free-list pop while the refill read is outstanding leaves the bank
  without a free block until the answer returns, and a refill address set
  by a pop is read from the next cycle.

It leaves out, to finish in well under five minutes: more than four packets
in a trace, packets of more than two blocks, more than one VL (so VL
arbitration), the read-link credit, the STAGE_BLOCKS overflow, chain and
prefetch credits, the third free-list entry, the rule that only one
next-block write enters a bank's link write queue a cycle, the transit
registers between the partitions and the centre (every latency is one cycle
unless stated above), the partition's launch delay (folded into
WRITE_BASE), and the allocator's conservative near-write flag, for which the
model lets a read see the same cycle's write exactly.

Counterexamples as bench cases
------------------------------

=====================================================  ============================
model trace                                            bench run
=====================================================  ============================
quota lowered below use, update with wrapped margin    ``quota``
quota moved between VLs with credit outstanding        ``quota``, ``latency``
link restart, quota moved off the restarted VL         ``quota``
link restart with old ABR and FCCL kept                ``resets``, ``fc_resync``
core reset alone with a quota above its default        ``resets``
two-beat write at 4 hops, read decided a cycle later   none aimed at it (reads that
                                                       wait in ``collision``)
discard and grant in one cycle with a full walker      ``collision``
queue
prefetch read in the cycle of the chain write          ``collision``, not counted
first read right after the last grant                  ``latency``
=====================================================  ============================
