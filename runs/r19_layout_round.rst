Run r19: link input reference, reset muxes, and a blockage undone
=================================================================

Run r18 left the link inputs missing setup in flat timing, the top's VSS
drop over its share, flat shift hold and the SRAM clock offsets worse than
before the fault round, and the top's sign-off not run to its end. This run
mends causes in the constraints and the flow, lays out the top again, and
runs what fitted of the sign-off checks on the one build. The RTL and the
bench are unchanged. Five layouts of the top were made at eight threads
(r19a to r19d below, and two trials); the build of record is r19d, the
layout of commit 471ac0f. The partition's build is byte for byte that of
runs r17 and r18.

Causes and mends
----------------

Link inputs. The top timed the link inputs from the ``rx_clk{p}`` pin,
since the partitions' timing views hide the receive registers, and the
views' hold arcs carry the receive tree (about 220 ps at SS). Hold repair at
the top therefore paid that tree in buffers, eight ``BUFx4`` and two more
on each input, about 450 ps at SS, and flat timing, which counts the input
budgets from the registers' mean arrival as the sign-off command does, found
the path too long for setup. The partition's views stage now writes each
clock's mean register arrival beside the timing model, one file a corner::

    ibuf_port_slow_arrivals.txt:     core_clk 256.45, rx_clk 220.97
    ibuf_port_typical_arrivals.txt:  core_clk 195.71, rx_clk 168.13
    ibuf_port_fast_arrivals.txt:     core_clk 163.48, rx_clk 139.83

Where the partitions are views, the top's constraints launch the link beats
from a virtual clock ``rx_clk{p}_regs`` of the same period whose source
latency is that arrival: the sign-off timer's sessions take their corner's
figure, and the layout tool's two-corner sessions take the fast figure early
and the slow one late, which asks about 25 ps more hold at SS than the
registers need. Timed flat, ``at_mean_arrival`` finds the registers
themselves, as before. The partition's libraries are byte for byte
unchanged. On the routed top of run r18, re-timed with the new
constraints, a link input kept +166 ps of hold at FF with the old buffers
and missed setup by 156 ps at SS with them, as flat timing had found.

Reset test muxes. Synthesis maps each partition's reset test mux
(``scan_mode ? core_rst_n : port_release``) to an OA222 whose third term
ORs both data inputs. Case analysis cannot switch that term off, so flat
timing in shift timed the release registers into the partitions' reset
synchronizers, a path that shift never uses, and missed removal by
572.7 ps at SS and 429.2 ps at FF. The tree stage already dropped the term
from the clock muxes; that step now stands in ``flow/scan_mux.tcl``, and
the placement stage applies it to the four reset muxes as it fixes them at
the partitions' pins.

Rails that no strap feeds, tried and undone. The core grid's M5 straps
stop short of each macro's halo. Above the macro row the first row's lower
rail lies below the straps' ends (y = 246.78 um against 247.03 um), so
along each macro column it meets no strap and is fed from the channels, up
to 43 um away; run r18's 1.58% VSS drop stood on it. Layouts r19a to r19c
blocked placement on every stretch of a row's rail that ran more than two
strap pitches without a strap (24 stretches of that row, cut round the taps
in 56 pieces). None of them closed its route, and r19d, the same flow as
r19c without the blockages, did (Layouts below). The blockages are gone
(commit 39cd233), and the VSS drop stays a listed miss.

SRAM clock offsets. r19a aimed the SRAM tree 30 ps earlier than the plan,
for the drift that runs r17 and r18 showed between the tree stage's placed
wires and the routed, extracted SRAMs. The tree could only hang from the
scan mux's output net, 20 ps earlier than before, and the link SRAMs' read
addresses, the top's critical paths, lost that much: setup after the tree
read -147.7 ps against -96.7 ps on run r18. r19b aimed at the plan and read
-114.4 ps. The tree stage now aims 10 ps after the plan, about where run
r18's tree had landed, and the offsets stay a listed miss.

Layouts
-------

Worst setup slack of the top by the layout tool at SS, in ps, and the
router's violations after the route stage and after the ECO stage:

=============================  ======  ======  ======  ======  =====  ======
layout                         placed  tree    global  ECO     route  ECO
                                                               viol.  viol.
=============================  ======  ======  ======  ======  =====  ======
r18 (22866ff)                  -23.8   -96.7   -430.3  -105.3  1,831  0
r19a (7e7cbe7): blockages,     -22.6   -147.7  -289.3  --      8,562  (1)
aim -90
r19b (665c2cc): blockages,     -22.6   -114.4  -497.1  --      (2)    --
aim -60
r19c (e88eb53): blockages,     -22.6   -108.7  -476.8  --      2,904  1,520
aim -50
r19d (471ac0f): aim -50        -10.0   -118.2  -827.2  -135.8  1,513  0
=============================  ======  ======  ======  ======  =====  ======

(1) stopped in the ECO stage's first call, at about 6,500. (2) stopped in
the route stage at 8,044 after 12 minutes, on r19a's course. "Aim" is where
the tree stage puts the SRAM clock pins against the mean register arrival,
in ps. r19a to r19c placed the same database.

In r19a to r19c the router's violations lay in the buffer manager's strip
above the link SRAM cluster, x = 550 to 650 um and y = 220 to 275 um,
where global routing asked for 142 to 149% of the tracks, with 7,818 to
10,772 tracks over 115%. r19d's global route gave no such warning, its
route stage left 1,513 violations, and the ECO stage's second call that
routes the nets in violations again closed them. r19c and r19d differ only
in the blockages, so they are taken as the cause, although how 0.27 um
rows outside the strip crowd it is not explained; one pair of layouts does
not rule out chance either.

Two trials went to global route only: run r18's own flow (commit 22866ff),
which gave run r18's figures again and 1,831 violations after its route
stage, and r19c with half density over the strip during global placement,
which still asked for 140% (near x = 604 um, y = 166 um), with 7,495
tracks over 115%.

Flat timing and clocks
----------------------

``make timing-checks`` on r19d, worst slack in ps at SS unless noted:

=============================================  =========  =========
path group                                     r18        r19d
=============================================  =========  =========
``rx_clk0`` to ``rx_clk3``, link inputs        -194.6     +115.2
``core_clk``                                   -105.3     -135.3
release registers to the core reset synchron.  +20.6      +81.6
functional hold, SS                            +20.4      +24.5
functional hold, FF                            +4.4       +4.7
shift setup                                    +222.6     +136.6
shift hold, SS                                 -572.7     -534.5
shift hold, FF                                 -429.2     -391.6
=============================================  =========  =========

The link inputs now cross an input buffer and three hold buffers, about
145 ps at SS, and the release registers no longer appear in shift. Shift
hold misses at SS on the north outputs and at FF on the top's grant
transit registers into ``u_port3``'s grant registers (-381.6 ps before the
fault round). ``core_clk`` misses on the walkers' block requests into the
link SRAMs' read addresses, as at the top alone (-135.8 ps after the ECO
stage).

Clocks (``checks/clocks.tcl``): insertion 593.0 ps and chip skew 96.0 ps
at SS (78.1 ps at FF), partition skew 24.4 ps, hold buffers 5.13% of the
top's cell area (8.30% on run r18), all within their targets. The SRAM
offsets at SS are -44.4 to -17.9 ps (data) and -34.3 to -14.6 ps (link)
against the plan's -60 +/- 15 ps, up to 30.4 ps outside it (36.1 ps on
run r18, 28.4 ps before the fault round). The check passes at FF and fails
at SS on the offsets alone.

Scan shift, the four-state reset check and equivalence pass at both
levels. The IR share passes: 1.55% on VDD and 1.63% on VSS together.

Sign-off
--------

The partition's whole run (``signoff run signoff/ibuf_port.toml -j 6 --out
build/signoff/ibuf_port``, 81 minutes) on its unchanged build::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          the deck ran on 65 of the die's 324 windows
    PASS  mutants      2 of 2 items passed
    PASS  sdc, constrained, exceptions, clocks, routing, power, lvs, rtl
    SIGNOFF PASS ibuf_port: 27 passed

The top's checks that read only the RTL and the bench (``--only
bench,coverage,mutants,goals -j 4``, 31 minutes)::

    PASS  coverage     3 of 3 items passed
    PASS  bench        21 of 21 items passed (the runs took 79 s)
    PASS  mutants      2 of 2 items passed (the survivors of run r18)
    OPEN  goals        2 of 3 items passed: bench_out_gbps 1561.4 (at least
                       1600), as signoff/pending lists

On r19d the top's other checks ran in pieces, side by side, each with
``--only`` and its own folder::

    PASS  lock, size, design, structure, equiv, crossings
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement, power, grid, macros
    PASS  levels       1 of 1 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 1.2706 % (at most 1.2), 8.89 mV at
            clkbuf_4_0_0_sram_clock_tree (237.762, 162)

The VDD drop is 1.15%. The VSS drop's worst cell is now a leaf buffer of
the SRAM clock tree in the channel at the foot of the macro row; the row
above the macro row, where run r18's worst cell stood, reads less.

The piece that held LVS was stopped after its gate-level simulation check,
when its process had grown to 30 GB and memory ran short beside the
others; its RTL check then ran alone and passed, and LVS did not run. The
timer's piece (slack, electrical, corners, parasitics) runs its sessions
one after another, about 14 minutes each, and all six had ended when the
session closed, though the checks had not reported: functional SS (setup
-131.9 ps, on the walkers' block requests into the link SRAMs' read
addresses, hold +24.4 ps), TT (setup +36.3 ps, hold +11.6 ps) and FF (hold
+5.4 ps), and shift hold +24.4, +15.1 and +5.4 ps at SS, TT and FF. Routing, DRC and
the SDC, constraint, exception and clock audits did not run on r19d.

Not done
--------

* The top's routing, DRC and LVS checks, its slack, electrical and corner
  checks, and its SDC, constraint, exception and clock audits on r19d; the
  audits alone take about 3 h 45 min after a layout on this machine, and a
  whole run of the top about 6 h 30 min.
* The top's VSS drop, over its share by 0.07 points.
* The SRAM clock offsets and flat shift hold at FF, both slightly worse
  than the figures listed before the fault round, whose causes stand.
* Why the blocked rail above the macro row crowded the strip above the
  link SRAM cluster.
