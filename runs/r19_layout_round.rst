Run r19: link input reference, unfed rails and the reset muxes
==============================================================

Run r18 left the link inputs missing setup in flat timing, the top's VSS
drop over its share, flat shift hold and the SRAM clock offsets worse than
before the fault round, and the top's sign-off not run to its end. This run
mends the causes in the constraints and the flow, lays out the top again,
and runs the sign-off checks of both levels on the one build. The RTL and
the bench are unchanged. Three layouts of the top were made (eight threads
each), and none closed its route, so the top was not signed off on a new
build in this run. The mends therefore stand on branch ``r19-mends``
(commit 2d333cd), and commit d51e79a returns the flow and constraints to
those of run r18, whose top routes. The partition's build is byte for byte
that of runs r17 and r18, and its whole sign-off run passes.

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
and the slow one late. Timed flat, ``at_mean_arrival`` finds the registers
themselves, as before. The partition's libraries are byte for byte
unchanged. On the routed top of run r18, re-timed with the new
constraints, a link input kept +166 ps of hold at FF with the old buffers
and missed setup by 156 ps at SS with them, as flat timing had found.

Rails that no strap feeds. The core grid's M5 straps stop short of each
macro's halo. Above the macro row the first row's lower rail lies below the
straps' ends (y = 246.78 um against 247.03 um), so along each macro column
it meets no strap and is fed from the channels, up to 43 um away. The
clock buffer of run r18's 1.58% VSS drop stood on it. The power grid stage
now blocks placement on every stretch of a row's rail that runs more than
two strap pitches (10.8 um) without a strap, cut round the taps and end caps
already there: 24 stretches in 56 pieces at the top, all on that row, and
none in the partition, whose grid database is byte for byte unchanged.

Reset test muxes. Synthesis maps each partition's reset test mux
(``scan_mode ? core_rst_n : port_release``) to an OA222 whose third term
ORs both data inputs. Case analysis cannot switch that term off, so flat
timing in shift timed the release registers into the partitions' reset
synchronizers, a path that shift never uses, and missed removal by
572.7 ps at SS and 429.2 ps at FF. The tree stage already dropped the term
from the clock muxes; that step now stands in ``flow/scan_mux.tcl``, and
the placement stage applies it to the four reset muxes as it fixes them at
the partitions' pins.

SRAM clock offsets. The first layout of this round (r19a) aimed the SRAM tree 30 ps
earlier than the plan, for the drift that runs r17 and r18 showed between
the tree stage's placed wires and the routed, extracted SRAMs. The tree
could only hang from the scan mux's output net, 20 ps earlier than before,
and the link SRAMs' read addresses, the top's critical paths, lost that
much: setup read -147.7 ps after the tree (-96.7 ps on run r18), repair
crowded the buffer manager's strip above the link SRAM cluster further,
and the route stage left 8,562 router violations there (1,831 on run r18),
which the ECO stage's first call had brought only to about 6,500 when the
trial was stopped. The change was undone (commit 665c2cc). The plan's offset
and the address setup pull against each other there; see Layouts below.

Layouts
-------

Worst setup slack of the top by the layout tool at SS, in ps, with the
router's violations after the route stage:

=================================  =======  =======  ========  ========  ==========
layout                             placed   tree     global    route     violations
=================================  =======  =======  ========  ========  ==========
r18 (commit 22866ff)               -23.8    -96.7    -430.3    -402.5    1,831
r19a (commit 7e7cbe7, aim -90)     -22.6    -147.7   -289.3    -274.4    8,562
r19b (commit 665c2cc, aim -60)     -22.6    -114.4   -497.1    stopped   about 8,000
r19c (commit e88eb53, aim -50)     -22.6    -108.7   -476.8    -501.5    2,904
=================================  =======  =======  ========  ========  ==========

"Aim" is where the tree stage puts the SRAM clock pins against the mean
register arrival, in ps. All three placed the same database (the placement
stage is repeatable at a fixed thread count), so they differ from the tree
stage on. r19b was stopped in its route stage, which was following r19a's
course (8,044 violations after 12 minutes). In every layout the router's
violations lie in the buffer manager's strip above the link SRAM cluster,
x = 550 to 650 um and y = 220 to 275 um, where global routing asks for up
to 148% of the tracks (near x = 592 um, y = 250 um). On r19c the ECO
stage's three calls that route the nets in violations again left 1,426,
1,261 and 1,520 violations, passing through 579 on the way; with shorts
left the layout is not extracted, so the stage repairs on global route
estimates and the hand-off views and flat timing cannot be made.

@ECO@

Counted in that window after the route stage, r19c holds about the cells
that r18's finished layout held (27,559 against 27,700, fill aside), but
930 hold buffers against 422, most of them on the scan inputs of the
buffer manager's registers and behind repair buffers. Why this round's
layouts crowd that strip more than run r18's did is not settled: the
tree's worse setup, with more repair there, fits r19a and r19b, but r19c
sets the SRAMs where run r18 had them and still misses. Two layouts to
global route were started to separate the causes, from the same placement
stage on: the flow of run r18 itself (commit 22866ff), and this run's flow
without the blockages of the unfed rails.

@TRIALS@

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

No other check of the top ran in this run, since no layout closed its
route. The project's flat timing, clock and IR share checks did not run
either, since they need the extracted top.

Not done
--------

* The top's sign-off on a routed layout of this round, and the SDC,
  constraint, exception and clock audits, which need about 3 h 45 min
  after the layout on this machine.
* Flat timing, the clock targets and the IR share on a layout with the
  new link reference, the blocked rails and the reduced reset muxes: the
  mends are in the flow, but no routed build shows their effect yet.
* The SRAM clock offsets: the tree now aims 10 ps after the plan, and the
  offsets stay a listed miss.
* Flat shift hold on the north outputs and on the top's registers into
  the partitions' registers, whose cause (the partitions' scan clock
  trees, which their views do not show) is unchanged.
