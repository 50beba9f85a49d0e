Run r13: link SRAM cluster on the row's bottom, scan clock at the centre
=========================================================================

The routed top of run r12 kept 2,342 router violations after the route
stage, and shorts among them stopped extraction. We read the router's
report and the placed database before changing anything.

Cause
-----

Nearly all violations lay inside the link SRAM cluster, between x = 570 and
630 um and over the whole height of the two central pin channels, 987 of
them on M6. The nets named in them run between cells in neighbouring pin
channels, for example a link SRAM output of bank 7 in one channel to four
AO221 gates in the next one. These are the link read muxes of the walkers
and the prefetch, which gather the outputs of all 16 link SRAMs, and the
placer packed them into the channels at 63 to 65% of the channel area. Over
a macro column M1 to M4 are blocked, so every wire from one channel to the
next runs on M6, which also carries the straps. The cluster hung from the
top of the macro row, and the 16.8 um of the row under it lay outside the
buffer manager's fence and held few cells.

Trials
------

Each trial started from the placed partition of run r12 and the top's
synthesis, and ran at eight threads unless noted. WNS in ps at SS, on the
layout tool's estimates.

=========================================  ======  ======  =======  ==========  ==========
trial                                      placed  tree    global   route       ECO stage
                                                           route    violations  violations
=========================================  ======  ======  =======  ==========  ==========
run r12 (cluster at the row's top)         -14.5   -94.8   -392.1   2,342       2,413
cluster on the row's bottom (6 threads)    -36.8   -69.0   -260.8   2,028       not run
as above, channels closed to logic         -26.3   -113.6  -296.5   not run     not run
  (6 threads)
cluster on the bottom, write channel       -2.0    -104.1  -634.1   not run     not run
  under it in the manager's fence
  (4 threads)
cluster on the bottom, scan clock at the   -49.0   -104.0  -282.8   609         0
  centre, top muxes as OA22 (taken)
as taken, with the flow's hold bound on    -49.0   -112.2  -322.6   619         1,164
  scan_out against core_clk
=========================================  ======  ======  =======  ==========  ==========

With the cluster on the row's bottom the strip above it took the muxes
(61% full) and the channels fell to 55%. Closing the channels to logic
packed the north band over the cluster to 85% and moved the congestion
there. Giving the buffer manager the write channel under the cluster as
well put its cells among the write buses, and 44,669 tracks went over 115%
on global routes. The taken layout's ECO stage repaired on global route
estimates and its router then closed the route, so the stage extracted the
top and wrote its SPEF. The last trial shows how loosely the route
follows small changes: one extra hold bound left 1,164 violations after
the ECO stage.

Shift-mode clocks
-----------------

The sign-off command found hold missed in shift mode on about 1,900
endpoints (run r12). Reading the paths in a session with the shift mode's
constraints gave two causes:

* The top's clock muxes were still OA222 gates. Their consensus term lets
  ``core_clk``, on which shift mode also puts the scan clock so that the
  partitions' views see it, pass the functional pin, although
  ``scan_mode`` at 1 selects the scan input. The AHB slave's ``core_rdata``
  then launched 400 ps early (-152 ps at the tree stage).
* The tree builder balanced the core mux's scan input with the four
  partitions' ``scan_clk`` pins, 157 ps from the west-edge pin, so in shift
  the top's registers arrived 120 ps after the partitions' and the write
  buses from the partitions missed hold (-118 ps).

The top's muxes now lose the term as the partition's do, ``scan_clk``
enters beside ``core_clk`` at the north edge centre, and the core mux's
scan input goes straight onto the pin's net after the tree is built. At the
tree stage the two paths above then have +23.4 and +31.4 ps of hold in
shift, and the worst shift-mode hold is ``scan_out[0]`` at -39.7 ps: the
chain end in ``u_port0`` is launched on ``core_clk`` in the flow's mode, so
the flow never repairs it. The last trial above bounded it, and its route
did not close, so it stays open.

Constraints
-----------

In functional mode the scan inputs were timed against ``core_clk`` with a
10 ps budget and the scan outputs with 200 ps, and the wire from the west
edge to ``u_port3`` missed setup by 1.757 ns. In that mode ``scan_en`` holds
every scan flop on its D input, so no scan input is captured and no scan
output is read. The scan ports are now bounded like asynchronous ports in
functional mode, with 3,200 ps and no hold check, and the reason is
written in ``constraints/ibuf_top.sdc``. Shift mode keeps the tester's
budgets.

Routed top
----------

The build of commit e8712cb at eight threads equals the taken trial byte
for byte (the ECO stage's database and DEF). The partition is unchanged
from run r11.

==============================  ===========  ============
figure                          run r12      run r13
==============================  ===========  ============
placed WNS (ps)                 -14.5        -49.0
tree stage WNS (ps)             -94.8        -104.0
global route WNS (ps)           -392.1       -282.8
router violations, route stage  2,342        609
router violations, ECO stage    2,413        0
ECO stage WNS (ps), estimates   -172.9       -123.6
ECO stage hold (ps), estimates  0.0          -1.3
design area after ECO (um2)     211,088      210,248
top's SPEF                      none         written
==============================  ===========  ============

The placed top is now outside the 5% bound. Its worst placed paths run
from the link banks' write queues to the free lists' heads and from the
free lists to the allocator, over 10 to 120 um, so the cluster's move away
from the north band costs these paths wire. After the ECO stage the worst
paths end at the SRAMs, as before.

Checks of the extracted chip
----------------------------

With the top's SPEF the project's own flat timing and clock checks ran for
the first time. Flat timing first read -640 ps on the resets and -259 ps of
hold on the receive FIFO's crossing, since the partitions' exceptions live
in their own constraints, which the flat session did not read. The check
now sets them in the top's names (commit 2311ae2). ``make timing-checks``::

    mode   corner check    slack ps  status
    func   slow   setup      -105.5  fail
    func   slow   hold        -23.9  fail
    func   fast   hold        -34.2  fail
    shift  slow   setup       385.4  pass
    shift  slow   hold       -555.4  fail
    shift  fast   hold       -381.3  fail

    clocks at slow, mean core_clk register arrival 509.4 ps
    core_clk insertion             584.6 ps       650 ps             pass
    core_clk skew, chip            138.1 ps       120 ps             fail
    core_clk skew, u_port0         29.3 ps        60 ps              pass
    rx_clk0 insertion              269.3 ps       380 ps             pass
    data SRAMs offset (48 pins)    -104.3 to -79.3 ps  -60.0 +/- 15.0 ps  fail
    link SRAMs offset (32 pins)    -102.2 to -97.7 ps  -60.0 +/- 15.0 ps  fail
    hold buffers, ibuf_top         8.45 %         under 7 %          fail

Functional setup misses on the write stations' and walkers' paths into the
SRAMs, and by 85 ps on link inputs into the partitions' capture registers.
Functional hold misses on the north outputs, whose budget counts from the
chip's mean register arrival. Shift hold misses by far more: in shift the
partitions' registers arrive about 650 ps after the top's, because each
partition's scan clock runs through its own tree to the core clock mux,
which the partitions' views do not show to the top's sign-off.

A trial took the partition's core mux off its scan tree in the same way as
the top's. The partition then routed clean at -8.3 ps, but the top, whose
tree stage moved to -111.3 ps, kept 806 router violations after the route
stage and 457 after the ECO stage, so the change is not in.

Scan shift through every chain, the four-state reset check and the
equivalence of the top's last netlist with the RTL passed on this build.

Bench
-----

The bench now has eleven default runs in 60,895 cycles, against 64,449
before: latency and one_vl form one run, the scripts read fewer registers
at their ends, and ``few_banks +long_bursts`` sends each burst twice into
the odd banks of regions 1 to 3. The mutants check on the frozen RTL,
run on the bench of commit 2f2b534::

    pass all 86.667 % (at least 85), 26 of 30 caught
    pass control 70 % (at least 70), 14 of 20 caught

The control draw passes with no margin. The runs were never timed on a
quiet machine after the cuts: the bench check gave 57 s in a CI trial
of commit 627d6fd with the sign-off run below on the machine, where the
runs before the cuts had taken 36.7 s alone.

Sign-off command on the routed top
----------------------------------

Every check but DRC and the mutants was started on the build of commit
e8712cb (the crossings entries were corrected afterwards, commit c785068,
and the bench and mutants of commit 2f2b534 ran in the CI trial below).
Excerpt of the checks that had reported when this record was written::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        20 of 20 items passed (the bench before commit eb56fae)
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  crossings    8 of 10 items passed
          fail other/u_port*.scan_out: matches no crossing that an earlier entry has not taken
          fail other/scan_clk: matches no crossing that an earlier entry has not taken
    PASS  rtl          7 of 7 items passed
    FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row ibuf_top:lvs: remove the row
    PASS  placement    4 of 4 items passed
    PASS  power        9 of 9 items passed
    PASS  grid         7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 21 pins over; worst u_wxbar.g_region[2].g_port[2].check_q[22]$_DFF_P_/D 0.4395 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.10901 ns, u_wxbar.g_region[2].g_port[2].data_q[165] to g_bank[11].u_bank.u_sram.u_high/wd_in[37]; 1546 of 59941 endpoints miss
          fail output_hold/shift/FF: -0.021213 ns, u_port0/scan_out[0] to scan_out[0]; 1 of 1398 endpoints miss
          fail hold/shift/FF: -0.004451 ns, u_ahb.core_rdata[20] to u_ahb.ahb_rdata[20]; 2 of 59933 endpoints miss
    PASS  corners      11 of 11 items passed

The shift mode's hold misses fell from about 1,900 endpoints and -165 ps
(run r12) to three endpoints. The functional scan-port misses are gone.
LVS passes once its stale pending row goes: the kit has no device deck, so
the check traced the GDS's metal and vias to every cell pin and port. The
routing check was still working through the die in strips, after more than
two hours, and found end-of-line keep-out markers on M3 and M6 in its first
strips, which the router had not reported. The clocks, timing constraint,
IR, levels, goals, faults and record checks had not reported either. The
DRC of the whole top was not run.

CI trial
--------

A fresh clone of commit 627d6fd ran ``.ci/run`` with an empty HOME on this
machine while the sign-off run went on: 12 of 12 steps passed, and its
top's ECO-stage database equals the build above byte for byte.
