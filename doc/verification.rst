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
check their registers against the model instead. Their scripts end at rest
with IN_USE of each port's own VL, the credit register of that VL (of every
VL in ``fc_resync``) and the port's counters, all eight in ``errors`` and
those that the model holds above zero in ``fc_resync`` and ``quota``, so those
runs do not read them again. A quiet
point needs 40 cycles without activity on any pin. A watchdog fails any run
that takes more than 60,000 core cycles.

==================================  ============================================================
run                                 what it covers
==================================  ============================================================
``+test=workload``                  all four ports at full rate with mixed lengths and VLs,
                                    grants as the crossbar model chooses. Prints ``FIGURE
                                    in_gbps`` and ``FIGURE out_gbps`` (aggregate, target 1600)
                                    over a window of 2,000 cycles, the goal figure, and gives
                                    the activity for power. After the window the ports send
                                    short packets with an idle rx cycle between the two beats
                                    of every block while grants flow, and each port must have
                                    sent at least 50 such gaps
``+test=latency +one_vl``           first two pushes to one free list in one cycle. VL 0 of
                                    ports 0 and 1 (quota 256, VLs 4 to 7 at 0) fills the odd
                                    banks of their regions, and port 2 stores four one-beat
                                    packets with its grants held, one of them in block 0 of
                                    bank 9. Ports 0 and 1 then store four one-beat packets
                                    each in bank 9, port 1 100 cycles after port 0, and are
                                    granted together, so that their walkers push two blocks
                                    of bank 9 in one cycle. Port 2 stores 28 more packets,
                                    which take the newest blocks of bank 9, and is granted
                                    last. A block returned twice or in place of another is
                                    handed out while port 2 still holds it, and shows in port
                                    2's data. After a link restart at the default quotas, one
                                    packet at a time on each port on an idle block, four
                                    rounds over the VLs, each grant given at once. Prints
                                    ``FIGURE credit_cycles`` (target at most 6) and ``FIGURE
                                    stream_cycles``. It also takes the shortest path from a
                                    packet's last grant to its first read. Before the packets,
                                    VL 0 of port 0 is lowered to 22 while its credit is
                                    outstanding, so that raising VL 1 to 82 must answer ERROR
                                    with QUOTA_CHARGE left at 1,664. After the rounds, every
                                    port at once receives a good packet whose last block has
                                    one beat, so that two blocks of one VL are freed in
                                    consecutive cycles: port 1 one of 274 bytes on VL 0 (five
                                    blocks), and ports 0, 2 and 3 the first packet of 3 to 15
                                    beats in the test data on VLs 6, 3 and 5 (six, two and
                                    two blocks). The update of every block must leave within
                                    6 cycles of the decision to read its last beat, which
                                    comes READ_LEAD (14) cycles before the beat shows. Every
                                    link then restarts, and the ``one_vl``
                                    part follows (below). Each part also runs alone, as
                                    ``+test=latency`` and ``+test=one_vl``
``one_vl`` part                     every port on VL 0 alone (quota 300, VLs 1 to 5 at 2),
                                    first with 5-beat packets and then with 1-beat packets,
                                    each measured over 400 cycles. Fails below 1590 Gb/s in or
                                    out in either part. Then port 0 queues 60 two-beat packets
                                    with its grants held and gets every request granted at
                                    once. Prints ``FIGURE short_chain_gbps`` from the first
                                    beat of these packets to the last and fails below 397.5, a
                                    quarter of the aggregate limit, because only port 0 sends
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
                                    quota with ABR 0 in CREDIT. Last, every port sends 30
                                    one-block packets on VLs 0 to 3 with its grants held (24
                                    are requested) and then 40 one-beat packets with a bad
                                    VCRC on VLs 4 to 7. The grants stay held for 300 cycles,
                                    three times as long as the transmitters take to send
                                    them, and are then given at once. At rest each valid
                                    VL's FCCL must again equal the blocks sent plus its quota
``+test=quota``                     quota writes accepted and refused at the limit, a quota
                                    lowered below use in mid-traffic, a quota moved between VLs
                                    while the first still holds credit, and a quota moved off a
                                    VL after its link restart with its blocks still in use
                                    (``tests/cases/quota.hex``). Last, a flow-control packet
                                    behind ABR on VL 2 of port 0 lifts QUOTA_CHARGE above
                                    QUOTA_LIMIT, where a lower quota must still be accepted and
                                    a higher one refused. Then port 0 stores a 66-block packet
                                    on VL 6 (quota 178) with its grants held, while ports 1 to 3
                                    send one-block packets with grants, and QUOTA_CHARGE is read
                                    back to back from eight beats before the end beat for 90
                                    cycles. A commit moves blocks from credit to in use, so
                                    every read must give the sum of the quotas (1,624). The
                                    other ports' traffic puts a commit in most cycles, since a
                                    read samples the charge in one cycle
``+test=arbitration``               both VLArbitration tables, weight 0 entries, a weight above
                                    64, VLs at or above DATA_VLS and the high-priority limit,
                                    checked as the order of head requests. Each table has its
                                    last entry in entries 40 to 47, so that a move past an
                                    entry crosses empty groups. A table entry is the last
                                    register written before the traffic. Last, port 0 sets
                                    HIGH_LIMIT back to 0 and serves VLs 0 and 1 from the high
                                    table and VLs 2 and 3 from the low one, each entry at
                                    weight 255 and every other entry at 0. With packets of 1
                                    to 4 blocks waiting on all four VLs and one grant every 30
                                    cycles, 12 head requests must alternate between the
                                    tables, one high packet and then one low (InfiniBand
                                    Architecture Specification, Volume 1, section 7.6.9)
``+test=resets +seed=1``            from a random start state, every reset at its minimum
``+verilator+rand+reset+2``         length: each receive reset alone in each of the six rx
                                    cycles from a start beat onwards, ``hresetn`` in each of
                                    the first four ``hclk`` cycles of a transfer and a transfer
                                    in its first cycle, the core reset alone in each of five rx
                                    cycles from a start beat with a read of ID in flight, and
                                    at seven points of a read of VLARB_LOW entry 8 of port 1
                                    holding 0x00005C0C (below). Then a core reset alone with
                                    every transmitter at full credit, after which every port
                                    sends a 50-block packet on VL 0 and one packet of 1 to 5
                                    blocks on each of VLs 1 to 6 from the twelfth rx edge, and
                                    the same again after a flow-control round. None may be
                                    counted as overflow, which the run reads at once. A longer
                                    core reset follows with an access inside it and a beat in
                                    its first cycle, then all resets together with flow
                                    control from every link 12 cycles after the release, which
                                    the ports drop, and again once they take beats, then
                                    packets on every VL within the credit that comes back, and
                                    a link restart on every port. Every core reset is checked
                                    as in Leaving reset (below)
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
``+test=few_banks``                 VL 0 of every port fills region 0 and one column pair of the
                                    others, then all four ports send 32 one-beat and then ten
                                    three-block packets from the same cycle, and port 0 takes
                                    and frees blocks in the banks of the other ports. No packet
                                    within credit may be lost. Then port 3 stores more than
                                    regions 3, 0 and 1 hold, so that it also reads every bank
                                    of region 2 (below)
``+test=few_banks +long_bursts``    the same fill from the same cycle, with ports 2 and 3 in
                                    the even banks of their regions alone, so that VL 1 takes
                                    64 blocks a port. Every port then sends the 32 one-beat
                                    packets twice and the ten three-block packets twice, and
                                    VL 0 is freed. No packet within credit may be lost
``+test=odd_banks``                 three fills of VL 0 with the grants held, each leaving the
``+discard_flood``                  free blocks in a few banks, and bursts on VL 1 from every
                                    port from the same cycle after each (Free blocks in few
                                    banks, below). No packet within credit may be lost. Then
                                    VL 0 of every port stores one 64-block packet with its
                                    grants held, and the crossbar grants one request every
                                    eight cycles, oldest first, while every port sends 64
                                    one-block packets on VL 1, every second one with a bad
                                    VCRC. ``+test=odd_banks`` alone leaves out the discards,
                                    and ``+test=discard_flood`` runs the discards of this run
                                    and of ``fc_resync`` alone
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
``HTRANS`` SEQ are served like single transfers. Last, a write to each kind of
read-only register (ID, FREE_BLOCKS, CREDIT, IN_USE and a counter) must complete
OKAY and leave the value that is read back unchanged.

Leaving reset
^^^^^^^^^^^^^

A port leaves a core reset PORT_READY_CYCLES core cycles after ``core_rst_n``
rises (133 in the bench, which must match the reset table of the
specification). A beat is accepted from the seventh ``rx_clk`` edge after
both that point and the rise of the port's ``rx_rst_n``, and a start beat
before it is dropped with its packet and counts nothing. The bench checks
every core reset against this rule:

* a credit update that leaves a port between the release and the point where
  the port leaves reset fails the run,
* a flow-control packet sampled before the sixth edge is dropped, so an
  update on its VL before a later flow-control packet fails the run,
* a packet whose start beat is sampled before the seventh edge may be lost
  or delivered, but it may not be counted as overflow or cut,
* every packet whose start beat comes on that edge or later must be stored,
  requested and delivered, as in normal operation.

After a receive reset alone, a packet may be cut or lost if it starts within
16 core cycles of the release or ends within 40 cycles of the reset.

In ``resets`` a read of VLARB_LOW entry 8 of port 1 (0x2120, written with
0x00005C0C before each read) is met by ``core_rst_n`` 23, 25 and so on up to
35 core cycles after its address phase, for 18 cycles each time. The points
span the cycles in which the port has answered and the ``hclk`` side has not
yet taken the answer. The read must end with ERROR, or OKAY with 0x00005C0C.
Each write of the entry waits for the fourth ``hclk`` edge after the slave's
core side leaves reset, the first at which the specification promises that a
transfer is served.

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

Bench time
^^^^^^^^^^

The runs must stay within 40 s together, since the gate-level run and the
mutants repeat them. The default list holds twelve runs, as many as the
sign-off command takes, so a new case joins an existing run where it can.

A port register access takes about 43 core cycles, most of it the 31-cycle
settle that the slave keeps after every port access for the quota budgets,
so a faster ``hclk`` would not shorten the runs. Register accesses took
about half of the cycles of the bench of run r13. The runs therefore keep
accesses and idle time short:

* ``ro_writes`` is part of the register phase of ``errors``, which saves a
  power-on, a link start and the final reads of a whole run.
* ``latency`` and ``one_vl`` form one run. After the latency rounds every
  link restarts, so that the quotas of ``one_vl`` can be written while no VL
  holds credit, and ``one_vl`` lowers five VLs a port to 2.
* The scripts of ``errors`` and ``quota`` end at rest with the credit and
  IN_USE registers of each port's own VL, and ``fc_resync`` and ``quota``
  read only the counters that the model holds above zero. The bursts of
  ``few_banks`` read no counter that the final checks read, and the common
  final checks read no credit register, since the bench checks the FCCL of
  every valid VL at rest in any case.
* ``fc_resync`` reads every credit register, because nothing else reads
  VL 5 of ports 1 to 3, and a mutant of the valid bit in that register word
  (port 1, VL 5) goes unseen without it.
* ``arbitration`` moves its quotas with four writes a port (VL 4, which no
  table names, gives its quota to VLs 2 and 5).
* ``workload`` measures over 2,000 cycles after 300 of settling, and
  ``one_vl`` over 400 cycles after 150.
* The quiet point (40 cycles, above) covers the longest silent stretch
  inside a run, from a grant to its first read beat (22 cycles).

The twelve runs take about 78,200 cycles. In the sign-off command's bench
check, beside the top's other checks, they took 76 s (run r18,
``runs/r18_layout_round.rst``). Scaled by cycles from the 33.5 s that the
bench check gave for the eleven runs of run r14 on a quiet machine
(``runs/r14_routed_repair.rst``, Bench time), they take about 43 s, over
the 40 s budget. The seconds of a run vary by a fifth from one reading to
the next under load, so cycle counts are the better measure.

Free blocks in few banks
^^^^^^^^^^^^^^^^^^^^^^^^

``few_banks`` shapes where the free blocks lie before the ports send at full
rate:

* Before the links come up, the quotas are moved so that VL 0 of ports 0 to
  3 may take 512, 384, 320 and 320 blocks, VL 1 of every port 32, and every
  other VL none.
* With every grant held, each port sends its VL 0 quota in packets of 64
  blocks, back to back, so that its two-beat blocks are granted every second
  cycle. Ports 2 and 3 start one core cycle after ports 0 and 1, which at the
  phases of the receive clocks at that point gives all four primary columns
  of one parity in the cycles they are granted. Each port fills the two banks
  of that parity in its own region and then goes on in the other two.
  FREE_BLOCKS must read 512, and the free blocks then lie in banks 5, 7, 9,
  11, 13 and 15, none of them in region 0.
* With VL 0 still held, every port sends 32 one-beat packets on VL 1 from the
  same core cycle, and then ten packets of three blocks. Port 0 finds no free
  block in its own region, so it takes blocks in regions 1 to 3 through its
  third column, and its walker reads, follows and frees them next to the
  walkers of the ports whose region it is. Every packet must be delivered
  and every overflow counter must stay at zero.
* The quota of VL 0 moves to port 3. With every grant held, ports 0, 1 and 3
  store their VL 1 quota and port 3 then stores 1,536 one-beat packets on VL
  0, so that FREE_BLOCKS must read 416. Regions 3, 0 and 1 hold 1,536 blocks,
  and region 2 comes last in port 3's search, so at least 96 of its blocks
  lie there.

In ``+long_bursts`` the quotas of VL 0 are 512, 320, 256 and 256 and those of
VL 1 are 64. Ports 2 and 3 fill only the even banks of their regions and
port 1 puts its last 64 blocks into banks 5 and 7 by the same rule, so that
704 blocks are free, all in banks 5, 7, 9, 11, 13 and 15. The fill starts in the same cycle as in
``few_banks``, since both runs make the same register accesses before it.

The phase alignment of the fill rests on the cycle in which it starts, which
the register accesses before it fix. We confirmed the fill and the bursts
once with a probe of the allocator's grants and the free-list pushes in a
scratch copy of the bench. Every port filled its own region as above. Over
the run port 0 took 31 blocks in regions 1 to 3 through its third column,
ports 1 to 3 took 20 blocks through their fourth column, and two walkers
pushed free blocks into one bank of regions 1 and 3 in the same cycle 11
times.

``few_banks`` loses no packet with its free blocks in six banks, since the
free lists give a block in every cycle and the allocator searches all four
columns. The sharper shapes, with the free blocks in four banks, form
``odd_banks``. It makes the same register accesses before its first fill,
which therefore starts in the same cycle as in ``few_banks``, and it places
the free blocks three times:

=====================  ==============================  ==============================
VL 0 quotas            how the placement is reached    free banks, then bursts on VL 1
=====================  ==============================  ==============================
256, 512, 512, 256     fill from every port            1, 3, 13 and 15, then 32
                                                       one-beat packets
512, 512, 256, 256     port 2 frees four packets,      8, 10, 13 and 15, then 32
                       port 0 sends four more          one-beat and ten three-block
                                                       packets
512, 512, 0, 512       every VL 0 packet freed, fill   4, 6, 8 and 10, then 32
                       from every port                 two-beat and 32 one-beat
                                                       packets
=====================  ==============================  ==============================

VL 1 has 32 blocks a port. Port 2 lowers its quota before its packets are
freed, so that no credit of VL 0 is outstanding when port 0 or port 3 takes
the blocks. We confirmed the free banks once with a probe of the free-list
pops and pushes of every bank in a scratch copy of the bench.

Fault checks
^^^^^^^^^^^^

Six of the twelve runs check the rules below. Each check was seen to fail
on RTL that breaks its rule, with the first failures given in the record of
run r17 (``runs/r17_fault_round.rst``, Faults and tests), and every default
run passes (run r17).

==================================  ============================================================
run                                 rule it checks
==================================  ============================================================
``resets``                          no credit update and no accepted beat before the ports
                                    leave reset, no overflow count after a core reset alone
                                    within credit, every packet after the ready point
                                    delivered, and a read that ``core_rst_n`` meets ends with
                                    ERROR or its own value
``latency +one_vl``                 every freed block's update within 6 cycles, the second of
                                    two blocks freed in consecutive cycles included
``fc_resync``                       every discard walked and its blocks freed while 24
                                    requests wait for held grants
``quota``                           QUOTA_CHARGE unchanged while packets commit
``arbitration``                     HIGH_LIMIT 0 serves one high packet between low
                                    opportunities
``odd_banks +discard_flood``        no packet within credit lost with the free blocks in four
                                    banks (three placements), and every discard freed behind
                                    slow grants over 64-block packets
==================================  ============================================================

Weaknesses that no test covers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These were found by reading the design and the constraints, or with probes.
No run makes them happen, so they stand as risks, not as results:

* The discard queue of a partition holds 32 entries, enough for a line-rate
  flood of bad packets while the walker loses at most 7 cycles of discard
  service in one busy period (doc/spec.rst, Walkers). A flood that loses more
  would overflow it. No run loses that many.
* Three cases lie outside the allocator's argument for free blocks in four
  banks (doc/spec.rst, Held banks): a bank left by a far port stays closed to
  nearer ports for up to 3 cycles, a held bank can have no free-list entry
  ready while refills yield to prefetch reads, and two ports' next-block
  writes can meet in one bank. No run makes a port lose a packet that way.
* The reference model ranks a crc error ahead of a length error, while the
  RTL and the specification rank the length error first, so a packet with
  both faults would be predicted wrongly. No case holds both.
* A packet's block count stops at 127, so ABR grows by at most 127 for a
  packet of more than 254 beats, where the transmitter counts more. Such a
  packet is over MAX_PKT_BYTES and counted as a length error, and the next
  flow-control packet brings ABR back in step. No run sends one.
* The bench does not fail a packet whose start beat is sampled before the
  sixth ``rx_clk`` edge after the ports leave reset and that is then
  delivered, although the specification drops it (doc/spec.rst, Resets).
  That stricter check is not in the bench. Such a check must time the ports' release from the 133rd
  ``core_clk`` edge after ``core_rst_n`` rises, which can come up to one
  core period before the bench's ready point of 133 core periods.
* The mutants check reads the RTL without its assertions, so a mutant that
  only an RTL assertion would catch survives there. The bench check does run
  them, since the simulator enables assertions unless told otherwise.
* The gap phase of ``workload`` does not count how often a read and a write
  actually meet on a bank edge around a gap.
* The partition's chain-write queue holds 16 entries and relies on the top
  returning chain credits within its loop. A top that returns them slowly
  could overflow it, and no run slows them.
* A descriptor prefetch that meets the freeing of the same block is not
  guarded in the RTL. No run makes the two meet.
* The constraints bound the assertion of ``core_rst_n`` to the partitions'
  synchronizers by two core periods and their release by one. The bench
  runs without wire delays and sees neither.
* A core reset alone is safe only if every VL's quota charge was at most
  QUOTA_DEFAULT when it was asserted (doc/integration.rst). The bench
  keeps to that rule and does not break it.
* No run reads region 0 on port 1, or banks 1, 3, 4 and 6 on port 2, so a
  fault in those paths of the read crossbar would go unseen (found with a
  probe of the blocks freed by each port in each bank, in a scratch build).
* The Murphi model of the buffer manager does not hold the free lists'
  chained refill or the one-cycle hold of a pushed free link before it
  joins the link write queue. Those are checked by RTL assertions and the
  bench alone.

Strength of the bench
---------------------

The sign-off command draws mutants of the RTL and measures coverage from the
same runs (``--only mutants`` and ``--only coverage``). The draw depends only on
the RTL.

==================================  ======================  ======================
figure (bar)                        ``ibuf_port``           ``ibuf_top``
==================================  ======================  ======================
mutants caught, all modules (85%)   27 of 30 (run r17)      27 of 30 (run r18)
mutants caught, control (70%)       15 of 20 (run r17)      15 of 20 (run r18)
lines covered (90%)                 99.8% (run r17)         passes (run r18)
branches covered (90%)              98.1% (run r17)         passes (run r18)
==================================  ======================  ======================

Several catches come from where blocks are placed rather than from checks of
their own, since every beat is compared:

* Port 1 starts the first phase of ``collision`` ahead of the others. It
  spills into region 2 and prefetches descriptors of VL 0 from there, and it
  takes blocks there next to the ones port 2 has taken, so a grant that
  reads the free-list head of the neighbouring bank hands out a block in use.
  This rests on the exact cycle of each grant, and a change in the timing of
  the run can lose it. We counted the reads with a probe of the design's
  internals in a scratch copy of the bench, which the committed bench does
  not have.
* Port 0 reads bank 13 in ``collision +short_fill``, which the bank's read
  destination and the read chain's data bits need. This too rests on the
  timing of the grants.
* The last phase of ``few_banks`` puts blocks of port 3 in region 2 by the
  buffer's capacity rather than by the timing of a grant. With bit 160 of
  bank 10 stuck at 0 on port 3's read chain it fails with::

    BENCH FAIL port 3 VL 0 oport 13: beat 0 of packet 1977, byte 20 is ce, expected cf (cycle 13501, 8640960)

* The bursts of ``few_banks`` catch the allocator's fourth column taken as
  usable in every region (``rtl/ibuf_allocator.sv`` line 148), which needs a
  port to reach its fourth column while the banks of its own region are
  full. The catch rests on the timing of the bursts, and a longer quiet
  point, or one-beat packets held for their grants, lose it.
* ``few_banks +long_bursts`` catches two ports' chain writes to one bank in
  one cycle (``rtl/ibuf_bufmgr.sv`` line 536). A lost chain write leaves a
  linked packet that the prefetch never finds, and its descriptor slot is
  read as empty. The bursts of 64 blocks a port give the chain writes of two
  ports enough cycles to meet in one bank, where the 32 of ``few_banks`` do
  not. It fails with::

    BENCH FAIL port 0 VL 1: request (oport 0, 0 blocks) for no packet sent (cycle 2914, 1865280)

Scratch copies of the RTL with these faults fail in ``few_banks``:

==========================================  ===========================================================
fault in a scratch copy                     first failure in ``few_banks``
==========================================  ===========================================================
fourth column usable everywhere, port 3     ``port 3 VL 1 oport 7: beat 0 of packet 3420, byte 0 is 14,
                                            expected 19``
fourth column usable everywhere, port 1     ``port 2 VL 1 oport 39: beat 2 of packet 3452, byte 0 is dd,
                                            expected 55``
third-column pop of every column, port 0    ``port 3 VL 1: packet 3453 (oport 40, 3 blocks) skipped by
                                            the requests``
walker link read lost in every bank         ``port 3 VL 1 oport 32: beat 2 of packet 3445, byte 0 is 71,
                                            expected fd``
==========================================  ===========================================================

The same faults on port 0 (fourth column) or ports 2 and 3 (third-column
pop) pass, because those ports do not reach the column in question there.

The top's draw on the RTL of commit 3967c03 caught 26 of 30 over all modules
and 14 of 20 in control logic (run r13, ``runs/r13_cluster_strip.rst``).
Its survivors:

* A match bit of a VL arbiter table of port 3. It leaves a stale candidate
  that the head check drops, so it costs only rate.
* The core reset synchronizer of port 2's receive side with its second flop
  never reset. The receive side then enters reset one rx edge late, and no
  legal reset (16 cycles at least) tells that apart at the ports.
* A second free-list push into bank 9 that is lost. The walker takes the push
  as accepted and FREE_BLOCKS counts accepted pushes, so the block only leaks
  from its list. QUOTA_LIMIT keeps 384 blocks spare, so no port ever needs
  it, and the leak cannot be seen at the ports. In a scratch copy that loses
  every second push in every bank, ``few_banks`` passed.
* A third-column pop of bank 13 for port 1 whatever its primary column. The
  extra pop takes the head of bank 13's list without a grant, which again
  only leaks the block unless the list is empty in that cycle.
* The free-link kind of the last queue write taken from the third queue
  entry in bank 11, and the end of a free list found in the write queue of
  bank 0. Both need a link read in the very cycle that an entry leaves a
  queue holding links of both kinds, or a refill of a list that was empty a
  few cycles before. Scratch copies with either fault in every bank passed
  ``few_banks``.
* A port yielding its next-block write to a port whose head block starts a
  packet, and a write-queue room check that asks for one entry more. Both
  only delay a grant or a push, so they cost only rate.
* The link-read busy flag of the scheduler for one pair of port and bank,
  which needs a prefetch or a refill in the same bank and cycle as that
  walker's link read.
* The receive FIFO's full flag stuck low. The receive clock gains one beat on
  the core in about 9,100 cycles and the link layer sends an idle every 4,090,
  so the 16-entry FIFO never fills within a run.

The points not covered are the hclk state machine's default branch (no
state code outside the five is reachable after ``hresetn``), the scan side of
the clock mux, the saturation of a port's charge sum above 4,095, the counts
of packets over 255 beats (the bench's packet table holds 8 bits of beats),
a cut with no block folded into a waiting flow-control record, and rare
steps of the arbiter's high-priority count, the prefetch counts and the
walker's hold queue.

Partition draw
^^^^^^^^^^^^^^

The mutants check of ``ibuf_port`` applies its draw to ``dut.u_port0``. Two
cases of the bench aim at mutants of that draw (run r15,
``runs/r15_route_closing.rst``):

* The lower-quota flag of the register page stuck at 0
  (``rtl/ibuf_port_regs.sv`` line 210). A lower quota then goes through the
  refusal check, which can refuse it only while the charges stand above
  QUOTA_LIMIT. A flow-control packet behind ABR brings them there, because
  it raises its VL's commitment by the difference. ``quota`` ends with such
  a packet on VL 2 of port 0, after VL 3 has lost blocks so that the credit
  the transmitters hold stays within the limit. A lower quota on VL 4 must
  then complete OKAY and a higher one ERROR.
* Bit 5 of the high table's mask of groups after the candidate stuck at 0
  (``rtl/ibuf_vl_arbiter.sv`` line 260). A move past an entry in entries 0
  to 39 then skips entries 40 to 47. The high table's last entry is entry
  43 with VL 0, and the low table's is entry 45 with VL 1. Each names a VL
  other than the one the table serves after wrapping, since with the same
  VL the order of requests does not change.

Scratch copies of the RTL with each fault in all four ports fail in these
cases and pass without them:

==============================================  ===========================================
fault in a scratch copy                         first failure
==============================================  ===========================================
lower-quota flag stuck at 0                     ``quota``: ``write 1210 = 00000030:
                                                response ERROR, expected OKAY``
group 5 dropped from the high table's mask of   ``arbitration``: ``port 0: request 10 of
groups after the candidate                      the arbitration sequence on VL 5, expected
                                                VL 0``
==============================================  ===========================================

The arbiter fault was run in the four-state simulator with assertions
dropped, because the mutants check reads the RTL without them. With
assertions on, the RTL's own check of the entry mask
(``rtl/ibuf_vl_arbiter.sv`` line 316) stops the run first, even with no
table entry in 40 to 47. The mutants check itself caught both mutants with
the same lines.

The draw of the whole sign-off run of run r17 (``runs/r17_fault_round.rst``)
leaves three survivors over all modules, which cannot be seen at the ports:

* ``blocks_of`` adding 62 instead of 63 (``rtl/ibuf_pkg.sv`` line 70) differs
  only for a byte count of 1 modulo 64. A committed packet has
  ``4*PktLen + 2`` bytes and a discard is counted in whole blocks, so no
  descriptor holds such a count.
* The clock of the fc bad counter's gate inverted. The counter then steps
  half a cycle early, which a read could show only in the cycle of a count,
  where either value is correct.
* Bit 5 of VL 1's clamped room for a second free in consecutive cycles
  (``rtl/ibuf_credit.sv`` line 43). It lowers FCCL by 32 for the one cycle
  after the second free. Reading the credit pipeline, we found no case that
  sends it, because that value is behind the last update sent and the next
  cycle has the right one. Only the first update after the VL turns valid
  could carry it, and no run is aimed at that cycle.

Three control survivors lie in the VL queue (``rtl/ibuf_vl_queue.sv`` lines
183, 209 and 438), one in the staging request of the write control
(``rtl/ibuf_write_control.sv`` line 116), and one in the 32-entry discard
queue: the clock gate of entry 15 enabled on every discard
(``rtl/ibuf_request.sv`` line 166). That one corrupts entry 15 only while it
holds a discard that waits, and no run keeps 16 discards waiting. The bench
holds no sharper case for these five.

Top draw
^^^^^^^^

The top's draw catches 27 of 30 over all modules and 15 of 20 in control
logic (run r18). Three survive:

* bit 5 of the arbiter's candidate match in ``u_port3``
  (``rtl/ibuf_vl_arbiter.sv`` line 238). It only acts when high-table entry
  4 holds VL 5 while the low table serves VL 5's last descriptor, and then
  adds one idle cycle to the head requests without changing their order.
  The specification sets no minimum request rate.
* an address bit of bank 11's last free entry (``rtl/ibuf_link_bank.sv``
  line 231). It picks the wrong write-queue slot only when a link read
  lands on the edge of the write, which the whole list reaches once, in
  bank 4.
* the receive side's copy of the core reset in ``u_port2`` never reset
  (``rtl/ibuf_reset_sync.sv`` line 10). Its input still falls with the
  reset, so the copy follows one ``rx_clk`` edge late, and everything it
  clears is cleared again on the later edges of the 16-cycle reset.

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

===========  =============  ===================================================
check        level          result
===========  =============  ===================================================
scan shift   both           pass (run r20)
reset check  both           pass (run r20)
flat timing  chip           fail, as ``signoff/pending`` lists (run r20)
clocks       chip           fail at SS on the SRAM offsets, as
                            ``signoff/pending`` lists; pass at FF (run r20)
IR share     both           pass (run r20): 1.48% on VDD and 1.41% on VSS
                            together, each level within its share
===========  =============  ===================================================

The figures of run r20 are in its record (``runs/r20_layout_round.rst``).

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
  another VL (finding F2).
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

A reads-first form of the model found the case of finding F1 (a read
meeting the second beat of a far two-beat write, which READ_LEAD 14 avoids)
and finding F3 (a discard outside the WALK_QUEUE count). Its
variants showed that the write queue's address compare, the chain target,
FREE_DELAY and the two consecutive beats of a block are each needed, and
that a link write queue of two entries was never exceeded. In the
writes-first model, a variant without the address compare on the
chained-packet field passes, so the model does not reach a prefetch read
that meets a queued chain write. That case rests on the RTL and on
``collision``, which does not count it.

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
