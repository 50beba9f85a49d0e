r11: SRAMs turned over, the top routed to GDS, and the partition's scan muxes
=============================================================================

Floorplan changes at commits e564e2e and eceaa3d, on the RTL of commit
6a4ea98, took the top from synthesis through detailed routing, the ECO
stage and GDS for the first time, and the sign-off command ran on it. The
partition was laid out again with its scan muxes reduced (commit 14d3656).

Cause
-----

The top's global routes overflowed in the write channel over the middle
partitions and along the lower edge of the macro row, and a taller write
channel made it worse (run r10). Counting the placed flops of each crossbar
by band (CI trial of commit 6a4ea98) showed the stations in the wrong bands:

===================  ==============  ==========  =========
flops                write channel   macro row   north band
===================  ==============  ==========  =========
read crossbar        3,892           365         368
write crossbar       2,003           717         2,131
===================  ==============  ==========  =========

The read stations belong in the north band and the write stations in the
write channel. The SRAM abstracts explain it. On the pin edge of a
``fakeram_256x128`` the read outputs ``rd_out`` take the lowest 37 um, the
write data ``wd_in`` the next 37 um and the address, enables and clock the
top. The other two SRAMs have the same order. Upright (R0 and MY) the read
outputs face the write channel and the write pins the north band, so the
placer pulled each station towards its pins, and each port's buses ran the
length of the strip in the wrong band as well as in their own. The router
counted 4,428 nets across the cut at x = 465 um, 2,368 of them in the write
channel.

Fix
---

The macros are turned over: columns alternate R180 and MX instead of MY and
R0, so the pin edges still face each other across the pin channels, and no
macro is rotated by 90 degrees. ``checks/floorplan_check.py`` now takes R180
(S) and MX (FS) for SRAMs and R0 (N) for the partitions. It failed on the
upright placement of the CI trial (``macro g_bank\[0\].u_bank.u_sram.u_low
has orientation N``) and passes on the new one.

===================  ==============  ==========  =========
flops, turned over   write channel   macro row   north band
===================  ==============  ==========  =========
read crossbar        151             244         4,230
write crossbar       4,812           39          0
===================  ==============  ==========  =========

Global route, as the router reports it::

    upright:      14% of the die asks for more than detailed routing can fill, up to 286% near (464.0, 161.9) um.
                  With 139630 tracks over 115% and 41783 gcell edges short of free tracks (0.9 tracks a crowded gcell),
                  it is unlikely to close
    turned over:  7% of the die asks for more than detailed routing can fill, up to 142% near (588.2, 247.4) um.
                  With 4303 tracks over 115% and 0 gcell edges short of free tracks (0.1 tracks a crowded gcell),
                  most such dies close

The remaining congestion lies in the north band over the buffer manager at
the die centre (x = 550 to 650 um), mostly horizontal, where the four read
chains cross the buffer manager's own logic.

=========================  ===================  ===================
figure                     upright (6a4ea98)    turned over
=========================  ===================  ===================
placed WNS (ps)            -144.3               -172.6
CTS WNS (ps)               not read             -172.3
global route WNS (ps)      -513.9               -405.3
global route hold (ps)     -0.1                 -4.9
overflow edges             20,000 (capped)      15,277
detailed route, pass 0     804,515 (r08)        65,481
=========================  ===================  ===================

The worst placed paths moved into the buffer manager: the link write queue
to a walker's forwarded next pointer (-172.6 ps, 14 gates, 115 um), the SRAM
to the read crossbar's first station (-135.9 ps, 360 um of wire) and the
read chain hop past the link SRAM cluster (-122.5 ps, stations 365 um
apart).

Trials not kept
---------------

* Setup repair on the global routes (``groute_setup_repair 1``). The
  repair removed 156,358 buffers and inserted 18,418, WNS went to -656.3 ps,
  hold repair then added 9,045 buffers, and the incremental route left an
  overflow of 1,272,772. The run was stopped.
* A die 10.8 um taller (1,241.68 x 310.42 um, the north band 64.7 um). Global
  routing left 16,619 edges over the adjusted capacity (15,277 on the
  present die) with 1,845 tracks over 115% (4,303), and setup -391.7 ps.
  Placed WNS was -105.1 ps. Not better enough to grow the outline.

Detailed routing
----------------

On the turned-over floorplan the top's detailed route converged for the
first time (trial A below), but stopped with violations left::

    [WARNING DRT-9910] 3045 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Almost all of them lay at the pin edges of the link SRAM cluster, and the
shorts among them stop extraction (``RCX-0577 967 faults of the layout; no
parasitics are kept``), which ended the route stage. A link SRAM's pins are
0.144 um apart, half the pitch of a data SRAM's. Three of the cluster's
eight pin edges held most of the violations in every trial, whatever the
channel width and strap positions. Those three were the edges that a
vertical M3 and M5 track crossed, so that the router reached each pin by a
via, and at this pitch the vias of neighbouring pins crowded each other. At
the edges that no such track crossed the router reached the pins along M4
and left almost no violation.

=====  ============================================  ==========  ==============
trial  change                                        violations  at the cluster
=====  ============================================  ==========  ==============
r08    upright macros (run r08), pass 2              781,774     not read
\-     turned over, 12 um cluster channels            3,814       most
A      20 um cluster channels                        3,045       about 2,000
B      A, cell density 50% in the cluster channels   not routed  placement failed (taps under the blockage)
C      A, soft blockage 4 um along each pin edge     2,809       about 2,000
D      A, link SRAM straps 2 um from both edges      2,888       about 2,000
E      A, columns moved off the M3 and M5 tracks     1,162       few
=====  ============================================  ==========  ==============

E was kept (``flow/floorplan.tcl``: each cluster column moves by up to four
sites). The violations left after E lie where more nets than tracks meet at
the die centre, in the north band and the macro row over the buffer manager
(x = 565 to 630 um). The route and ECO stages now report on global route
estimates when extraction refuses the layout, so that the top reaches its
GDS, and the router's violations fail the flow gate unless listed.

Trial A was taken on to the ECO stage and GDS. The ECO's repair ran on
global route estimates and left setup at -210.9 ps and hold at 0.0 ps, with
3,037 router violations.

CI trial of commit 14d3656
--------------------------

A clone of commit 14d3656 (the new free lists and four-column allocator of
commit 30bfad4, floorplan trial E, the partition's OA22 scan muxes) ran
``.ci/run`` with an empty HOME in 88 minutes and passed 11 of 12 steps. The
mutants step failed because that commit had dropped the top's pending
mutants row, and the draw on the new RTL caught 24 of 30. The row is back
in commit dc11628, and names 25 of 30 since commit 871f9ae. Both levels reached GDS in the layout
step, the flow gate passed with the top's setup and router violations
listed, scan shift and the four-state reset check passed on both routed
netlists, and the equivalence checker proved both levels' last netlists
equal to the RTL (``Verdict: EQUIVALENT``). Flat timing and the clock
targets failed, as listed, on the missing SPEF of the top.

==================  =========  ==========  ========  ==========
top stage           WNS (ps)   TNS (ps)    hold      violations
==================  =========  ==========  ========  ==========
place               -322.0     -55,878     \-        \-
CTS                 -340.6     -212,326    +0.9      \-
global route        -493.5     -1,176,353  -5.8      \-
detailed route      \-         \-          \-        2,185
ECO (estimates)     -345.5     -375,740    +5.2      1,438
==================  =========  ==========  ========  ==========

The placed worst path is new: the write crossbar's reset register
(``u_wxbar.rst_n_q``) drives the stations of every region, 1,133 um of wire
(-322.0 ps). One register a region would cut it. The next are the SRAM to
the read crossbar's first station (-129.0 ps) and the read chain hop past
the cluster (-108.1 ps), and then the buffer manager (-103.0 ps and
below). The synthesized top has 99,404 cells (98,670 before the free-list
change). The ECO stage's outputs included the SPEF, which a layout with
shorts does not get, so every later step that needed the top's netlist ran
the stage again. The SPEF has been taken out of the stage's targets.

Sign-off of the top
-------------------

``signoff run signoff/ibuf_top.toml -j 4`` ran on the GDS of trial A (RTL
of commit 6a4ea98). After 105 minutes in DRC it had checked 95 of the
deck's 720 windows, and the run was stopped. A second run left DRC out
(``--only`` with the remaining checks).

===========  ======  ==============================================================
check        result  lines of the report
===========  ======  ==============================================================
lock         pass
design       pass    14 of 14
size         pass
structure    fail    ``8 unread inputs not listed under [[allow]]``: ahb_burst,
                     ahb_prot, ahb_trans[0], which AHB-Lite lets a slave ignore.
                     Now listed, not run again
equiv        pass    6 of 6, ``compared only with scan_en = 0, scan_mode = 0``
bench        pass    20 of 20
coverage     pass    3 of 3
gatesim      pass    22 of 22
grid         pass    7 of 7
crossings    fail    ``175 crossings with no [[crossing]] entry``. With the entries
                     now in ``signoff/ibuf_top.toml`` the second run passed 10 of 10
rtl          error   ``read_slang: yosys exited with -9``: the kernel killed it at
                     38 GB with a CI build running alongside
drc          stopped 95 of 720 windows in 105 minutes
===========  ======  ==============================================================

The second run was stopped after 64 minutes, before its timing checks had
reported. Its timing sessions had written the SS and TT reports, whose first
setup path is a path-delay path from ``scan_in[32]`` to
``u_ahb.request_wdata[15]`` at -383.9 ps, and whose worst hold path meets by
19.0 ps at SS. These were not read further. Placement, macros, routing,
power, IR drop, LVS, parasitics, slack, clocks, electrical, SDC and the
checks after them have no result for the top.

Partition
---------

The 28 inputs from the top that missed setup and hold in run r10 were not
late registers. Against the mean arrival they sit within -10 and +7 ps,
2 to 75 um from their pins. The 48 ps seen at FF (210.9 ps at the register
against 162.8 ps at the reference pin) had three parts:

* Synthesis makes each scan mux an OA222 whose third term ORs the two
  clocks, so ``core_clk`` enters the mux on two pins. The timer takes the
  fast pin for early arrivals and the slow one for late arrivals, 15.4 ps
  at SS and 9.7 ps at FF.
* An input delay taken from a reference pin gets no common-path credit, so
  the 5% OCV of both clock paths counts in full.
* With a minimum input delay of 0, the hold buffers cover the hold
  uncertainty, the hold time and the OCV at FF, and cost 2.5 to 3 times as
  much at SS.

The clock tree stage now replaces each partition scan mux by an OA22 once it
stands at its pin. The dropped term only kept the mux free of glitches while
``scan_mode`` changes, and ``scan_mode`` is static. The equivalence checker
proves the routed netlist equal to the RTL. Figures at 4 threads:

======  ===================  =================  ================  ======
stage   WNS before, after    TNS before, after  hold before, after area
======  ===================  =================  ================  ======
cts     -6.2, -6.0           -31.6, -6.0        -15.2, +6.2       19,688
groute  -16.0, -12.6         -1,064.5, -60.2    -17.0, +5.1       19,835
eco     -9.6, -6.5           -362.3, -39.9      -13.7, +5.6       19,885
======  ===================  =================  ================  ======

The sign-off command's timing checks on that layout (``--only
slack,clocks,sdc,constrained,exceptions``)::

    fail setup/func/SS: -0.000274 ns, reg_budget[6] to reg_budget_q[6]$_DFF_P_/D; 1 of 62950 endpoints miss

Hold at FF is met by 4.7 ps (-5.8 ps before), and the clocks check passes
with a mean arrival of 270 ps at SS (297 ps before) and a skew of 28.0 ps.
The top, balanced to the earlier views, has not been laid out against these.
