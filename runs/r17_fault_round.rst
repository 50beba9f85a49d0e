Run r17: seven design faults mended, both levels laid out again
==================================================================

Seven faults of the RTL frozen at commit 3967c03 were found by driving
``ibuf_top`` at its pins with input that the documents allow. This run
mends them in one round, with a test for each in the project's bench, and
lays out and signs off both levels again. Every figure below comes from the
build of commit 7c20f39 (eight threads), unless a trial is named.

Faults and tests
----------------

Six runs of the bench hold the new checks. Each failed on the RTL of
commit c15f718, with these first failures from the sign-off command's
simulator, and passes on the mended RTL:

=====================  ============================================================
run                    first failure on the RTL of commit c15f718
=====================  ============================================================
``resets``             ``credit update 99 before the port left reset``; ``read of
                       2120 across a core reset 27 cycles into it: 1bf00100 with
                       an OKAY response``; ``port 0: 6 packets counted as overflow
                       after a core reset alone, expected 0``
``latency +one_vl``    ``update for block 5 of 5 sent 7 cycles after the read of
                       its last beat was decided, expected at most 6``
``fc_resync``          assertion at ``ibuf_request.sv`` line 204, then ``port 0
                       VL 4: FCCL 54 at rest after the discards, expected blocks
                       sent 10 + quota 52``
``quota``              ``QUOTA_CHARGE read 1626 while packets commit, expected
                       1624``
``arbitration``        ``port 0: head requests 0 and 1 at HIGH_LIMIT 0 both from
                       the low table (VLs 3 and 3)``
``odd_banks``          ``port 0 VL 1: packet 3431 (oport 18, 1 blocks) skipped by
                       the requests`` (and one line for each of the other two
                       placements), then in its ``+discard_flood`` part the
                       assertion at ``ibuf_request.sv`` line 204
=====================  ============================================================

``odd_banks`` and ``discard_flood`` had stood outside the default list as
known misses, and both join it with this round. That makes twelve runs,
as many as the sign-off command takes, so the other new cases went into
existing runs: the discards behind held grants into ``fc_resync``, which
keeps the default quotas, and those behind slow grants into ``odd_banks``.
The points at which ``resets`` meets a read of port 1 with ``core_rst_n``
(23 to 35 core cycles after the address phase) span the window in which,
on the RTL of commit c15f718, the port had answered and the ``hclk`` side
had not yet taken the answer (26 to 33).

The mends:

* Core reset. The ports stay in reset until the buffer manager has built
  its free lists. A register at the top, cleared by ``core_rst_n``, goes
  high once the lists are built, and a release register beside each
  partition drives its ``core_rst_n`` pin, so no port takes a beat or sends
  an update before a block can be given out. The ports leave reset on the
  133rd ``core_clk`` edge after ``core_rst_n`` rises, and the AHB slave's
  core side with their core logic; transfers before that end with ERROR.
  A single release register missed its one-cycle bound by 144.7 ps at
  placement over the 720 um to ``u_port3``, hence one register a partition.
* A read that ``core_rst_n`` meets. The slave writes its answer only when
  it takes a request or the port answers, never in reset.
* HIGH_LIMIT 0. A count of zero high blocks opens the high table, so one
  high packet goes between low opportunities.
* Credit latency. ``pending`` compares a VL's FCCL with the value being sent
  in the cycle of the update.
* QUOTA_CHARGE. In use and the promised blocks are taken from the same
  cycle, and so are the charges and their total in the refusal check.
* Discards. A walker keeps discards in a queue of its own and walks them
  ahead of granted packets, counted apart from head requests (new partition
  pin ``wk_drop_taken``), behind a 32-entry discard queue a partition. The
  walk that asks the scheduler is chosen a cycle ahead, since the first
  form of this change put the walkers' read requests through 15 gates and
  placed the top at -123.3 ps without the reset path.
* Free blocks in four banks. Writes land in the order they are decided, a
  port holds a bank outside its own region while it has requests, and a
  walker whose read cannot be placed leaves the link read port to the free
  lists' refills.

The new cases lengthen five runs and add one. The four-state simulator
counted these cycles on the RTL of commit c15f718, where it counts the
unchanged runs within a cycle of the sign-off command's simulator:

==================================  ==========  ==========
run                                 cycles      cycles
                                    before      after
==================================  ==========  ==========
``latency``, ``one_vl``             4,426       4,527
``fc_resync``                       3,800       5,893
``quota``                           4,306       5,046
``arbitration``                     5,601       7,342
``resets``                          5,826       6,902
``odd_banks +discard_flood``                    10,352
the six others                      36,936      36,942
total                               60,895      77,004
==================================  ==========  ==========

``fc_resync`` first held its grants for 2,000 cycles over the discards.
It now holds them for 300, which still fails the discard check on the RTL
of commit c15f718. With that and the ports' wait of 133 cycles after each
core reset, the twelve runs take about 75,700 cycles on the mended RTL.
They took 65 s together in the sign-off command's bench check at a load
near 8, against the 40 s budget. Scaled by cycles from the quiet run of
run r14 they take about 42 s.

Partition repair
----------------

The first placement of the mended partition missed by 43.4 ps. Its repair
had stopped early, and the layout tool said why::

    Room was not short (4959 um^2 free, 26.2 % of the cells): further steps
    gained less than they cost (rows marked x). At this slack 1 % of the
    period is worth 2.3 % of area.

The worst paths were arbiter, queue and register-budget paths of about 450
ps of logic. Trials on the same netlist:

=============================  =========  =========  ==========
partition setup repair         placed     ECO stage  area (um2)
=============================  =========  =========  ==========
own price, form kept           -43.4      not run    18,995
price 20, form kept            -16.9      -21.4      19,227
price 20, high effort          -20.3      not run    19,028
price 20, cones rebuilt        +11.7      +4.8       19,031
=============================  =========  =========  ==========

The partition now repairs as the top does, at a price of 20 with cones
rebuilt.

Layout
------

Worst setup slack by the layout tool at SS, in ps:

=============  =========  =========  =========  =========  =========
level          placed     tree       global     route      ECO
=============  =========  =========  =========  =========  =========
ibuf_port      +11.7      +0.3       -4.0       +3.9       +4.8
ibuf_top       -0.6       -104.9     -385.1     -379.0     -191.6
ibuf_top r15   -49.0      -110.3     -391.2     -402.1     -154.2
=============  =========  =========  =========  =========  =========

Hold is met at both levels after the ECO stage (+4.9 ps partition, +0.8 ps
top). The top's route stage left 1,414 router violations and the ECO stage
none. The top placed within its 32 ps bound for the first time since run
r12, but after routing the read crossbar's valid-to-data hop is again the
worst path (-191.6 ps, 424 ps of buffers over 452 um), then the walkers'
link read addresses and the allocator (-100 to -131 ps), which placed with
slack. Hold repair in the flow's shift mode put about 400 ps of buffers on
two paths from the AHB slave's core side to its ``hclk`` side, which then
miss their 640 ps bound (``core_err`` to ``host_state``, -104.9 ps after
the tree; ``core_busy`` to the answer synchronizer, -89.7 ps after the ECO
stage).

The partitions' final timing views are now written from the extracted
wires. The layout tool times an extraction only once it is read back, and
the earlier script wrote its models before that, so the views of runs r09
to r16 carried placement estimates: 159 to 211 ps of ``core_clk`` tree
latency where the routed partition has 238 to 285 ps, about 75 ps short.

Sign-off of the partition
-------------------------

``signoff run signoff/ibuf_port.toml --record -j 5`` on this build, 83
minutes beside the top's layout, passes every check::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 75 % (at least 70), 15 of 20 caught
    PASS  ir           drop/VDD 0.404 %, drop/VSS 0.360 % (at most 0.8)
    PASS  drc          the deck ran on 65 of the die's 324 windows
    figures: setup_slack_ns=0.003962 hold_slack_ns=0.003414 power_mw=40.39
    SIGNOFF PASS ibuf_port: 26 passed

The bench check noted that its runs took 69 s in all, on a machine that
was also laying out the top.

The project's own checks
------------------------

The flow gate, the floorplan check, scan shift through every chain, the
four-state reset check and the equivalence of both levels' last netlists
pass. Flat timing and the clock targets (``make timing-checks``):

=====================================  =============  =============
item                                   run r15        run r17
=====================================  =============  =============
core_clk insertion at SS               600.6 ps       559.9 ps
chip skew at SS (at most 120)          151.1 ps       86.5 ps
data SRAMs against the mean at SS      -49 to -103    -16 to -46
hold buffers, top (under 7 %)          8.95 %         8.06 %
flat functional setup at SS            -154.2 ps      -730.1 ps
flat functional hold at SS, FF         -26.9, -37.6   +5.3, +3.6
flat shift hold at SS                  -552.2 ps      -564.3 ps
=====================================  =============  =============

The chip's skew and the functional hold on the north outputs pass with
the partitions' views written from the extracted wires. The flat setup
miss is new: the scan ports ``scan_in[25]`` to ``scan_in[29]`` and
``scan_out[30]`` of ``u_port3``, bounded at 3,200 ps in functional mode,
cross the die on chains of about 50 small buffers (3.9 ns), and the
recovery of each partition's core reset synchronizer from its release
register misses by up to 281.3 ps, since the release registers were placed
near the buffer manager rather than beside their partitions and the
partition's tree comes 88 ps earlier than the top's. The synchronizers'
own stages take a late release, so the second is a margin, not a fault.

Sign-off of the top
-------------------

The first run of the sign-off command on the top (``--record -j 8``, every
check but DRC and the four audits) was killed by the kernel for want of
memory 13 minutes in, when the partition's run and the project's flat
timing sessions ran beside it. Its checks that had finished stand::

    PASS  lock, size, design, structure
    PASS  bench        21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed

A second run (``--only slack,electrical,crossings,rtl,routing,ir,lvs,
levels,goals -j 8``) gave::

    PASS  crossings    9 of 9 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed

Its slack, electrical, routing and IR checks had not ended when this
record was written.

The RTL check passes with its exception narrowed to ``slot_read``,
``slot_beat`` and ``slot_port``, and the crossing check with the release
registers and the slave's answer. The top's mutants ran in a CI trial of
commit b3e12fc (from a fresh clone, with an empty HOME), whose other
eleven steps passed in 113 minutes beside the sign-off runs, with a top
DEF byte for byte that of this build::

    FAIL  mutants      1 of 2 items passed, 1438 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

``signoff/pending`` has listed that miss since (``doc/verification.rst``,
Top draw), so the step ends OPEN rather than FAIL.
The top's DRC was started at six cores and stopped after 73 of its 720
windows, since at that pace it would not have ended in the session. DRC,
gate-level simulation and the SDC, constraint, exception and clock audits
of the top did not run on this build; their last passes are those of runs
r15 and r16 on the build of commit e846642.

Stricter reset check
--------------------

The bench lets a packet that starts before the ports take beats be lost
or delivered, while the specification drops every start beat before the
sixth ``rx_clk`` edge after the ports leave reset. We tried a bench that
fails any such packet that is delivered.

A first form, failing a packet sampled on the fifth edge or earlier and
then delivered, failed ``resets`` (seeds 1 to 3) on the mended RTL, with
requests for packets sent before that point after a core reset. The bench
times its ready point 133 core periods after ``core_rst_n`` rises, and the
133rd edge comes up to one core period sooner when the reset rises just
before an edge. With that period allowed, the check passed ``resets``
(seeds 1 to 4), ``fc_resync`` and ``errors``.

Not done
--------

* The stricter reset check is not in the bench, since the runs of this
  round were signed off without it.
* The walker's discard queue repeats the logic of its granted queue. One
  module could serve both, and was not written, to keep the placed
  walkers of this run.
* The second top run's slack, electrical, routing and IR checks had not
  ended when the session closed, so the sign-off timer has not judged the
  top of this build.
