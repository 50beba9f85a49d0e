Run r20: clock drivers off the macros' sides
============================================

Run r19 left the top's static VSS drop over its share (1.27% against 1.2%
on layout r19d), the SRAM clock offsets and flat shift hold at FF slightly
worse than before the fault round, and the top's sign-off not run to its
end. This run mends the IR drop's cause in the flow, lays out the top four
times at eight threads (r20 to r23 below), and runs the sign-off checks on
the build of record. The RTL and the bench are unchanged, and so is the
partition's build, byte for byte (its stages ran again where their
scripts changed, and gave the same databases).

CI's early sign-off of the top had failed on the landing of run r19: it
runs before the partition's views exist, with a stand-in view without
arcs, and the top's constraints stopped for want of the partition's
arrival file. They now take no link-clock latency where the partition's
view has no timing arcs (commit e538bcd). Early runs from a clean tree:
before the change sdc, constrained and exceptions stop as in CI; after it
they pass; with the views present and the arrival file missing they still
stop.

The IR drop's cause
-------------------

On r19d the four nodes over the share are all at one cell,
``clkbuf_4_0_0_sram_clock_tree`` (``BUFx12f``, 8.89 mV), an inner buffer
of the SRAM clock tree at the end of a row 1.1 um from a data SRAM's side.
That row's rails meet their nearest strap up to 3.4 um away and are fed
from one side; the next worst cells (7.72 mV and below) are clock buffers
at macro sides too. The ECO stage moved only the drivers of SRAM clock
pins off such rows (25 cells on r19d), and the tree builder puts inner
buffers there as well: 225 cells that drive a clock net lie within 4 um
of a macro's side on r19d.

The drops below come from the sign-off command's own static solver, run
on each layout's DEF with r19d's power per instance (the sign-off power
check's workload figures), so they are estimates for cells that changed;
on r19d itself it gives the sign-off figure again (8.89 mV on VSS).

Layouts
-------

r20 and r21 are the ECO stage alone on r19d's routed database, which the
builds of this run reproduce byte for byte through routing. r22 and r23
lay out the top again from the tree stage.

=====================================  ======  =======  =======  ==========  ==========  ======
layout                                 ECO     VSS      VDD      data SRAMs  link SRAMs  chip
                                       setup   drop     drop     offset      offset      skew
=====================================  ======  =======  =======  ==========  ==========  ======
r19d: SRAM clock drivers moved in ECO  -135.8  8.89     8.06 (1) -44.4/-17.9 -34.3/-14.6 96.0
r20: every clock driver moved in ECO   -133.2  7.33     7.52     -34.0/+10.0 -3.0/+14.3  109.2
r21: r19d and the one buffer by name   -136.2  7.72     8.03     -41.5/-1.1  -34.3/-14.7 93.1
r22: every clock driver moved at the   -156.0  7.33     7.52     -40.3/-6.7  -20.9/-7.0  105.7
tree stage and again in ECO
r23: r22, the moved cells held while   --      --       --       --          --          --
the others are legalized
=====================================  ======  =======  =======  ==========  ==========  ======

Setup in ps at SS by the layout tool after the ECO stage; drops in mV
(8.4 mV is 1.2% of 0.7 V); offsets in ps from the mean register arrival at
SS by ``checks/clocks.tcl``, earliest/latest, against the plan's
-60 +/- 15 ps; the chip's core_clk skew in ps at SS. (1) 1.15% by the
sign-off IR check of run r19.

r20 moved 208 clock drivers in the ECO stage, and the clock nets routed
again took detours: the chip's insertion rose from 593.0 to 631.5 ps and
the SRAM clock pins came 20 to 30 ps later than on r19d. r21 moved the one
buffer by name; its input net, routed again, went from a straight M6 trunk
to a jogged route along y = 190 um, 23 ps slower to both of its loads, and
the data SRAMs under it came 17 ps later. Moving a clock buffer after
routing therefore costs its nets' routes, and the rule moved to the tree
stage, before routing (commit 4b4f88e, ``flow/clock_edges.tcl``).

r22 moved the 208 drivers at the tree stage, but legalization put 127 of
them back within 4 um, and the ECO stage moved those again, with the same
cost on their nets. Its route stage left 888 violations (1,513 on r19d),
which the ECO stage closed.

r23 (not committed) held the moved cells in place while the others were
legalized around them, and left in place the cells in channels too narrow
to clear the macros on both sides (176 moved). Its tree read -124.1 ps and
its global route left an overflow of 14,827 (13,671 on r22, 14,027 on
r19d); its route stage left 2,951 violations, and the ECO stage's three
calls that route the nets in violations again did not close them (1,693,
1,279 and 2,439 nets). It was stopped there, and r22 is the build of
record: the layout of commit 4b4f88e.

Each of r22 and r23 gives a different route from the same placement, and
the router closes some and not others (r19a to r19c, run r19); one layout
each does not tell how much of r22's later SRAM clocks comes from its tree
and how much from the ECO stage's second moves.

Flat timing and clocks
----------------------

``make timing-checks`` on r22, worst slack in ps at SS unless noted:

=============================================  =========  =========
path group                                     r19d       r22
=============================================  =========  =========
``rx_clk0`` to ``rx_clk3``, link inputs        +115.2     +115.0
``core_clk``                                   -135.3     -155.8
release registers to the core reset synchron.  +81.6      +78.5
functional hold, SS                            +24.5      +14.9
functional hold, FF                            +4.7       +2.4
shift setup                                    +136.6     +113.4
shift hold, SS                                 -534.5     -531.2
shift hold, FF                                 -391.6     -394.3
=============================================  =========  =========

``core_clk`` misses on the walkers' block requests into the link SRAMs'
read addresses, as at the top alone. Shift hold misses at SS on the north
outputs and at FF on the top's grant transit registers into ``u_port3``'s
grant registers (-552.2 and -381.6 ps before the fault round).

Clocks (``checks/clocks.tcl``): insertion 610.9 ps and chip skew 105.7 ps
at SS (79.6 ps at FF), partition skew 24.4 ps, hold buffers 5.57% of the
top's cell area, all within their targets. The SRAM offsets at SS are
-40.3 to -6.7 ps (data) and -20.9 to -7.0 ps (link) against the plan's
-60 +/- 15 ps, up to 38.3 ps outside it (30.4 ps on r19d, 28.4 ps before
the fault round). The check passes at FF and fails at SS on the offsets
alone.

Scan shift, the four-state reset check and equivalence pass at both
levels. The IR share passes: 1.48% on VDD and 1.41% on VSS together.

Sign-off
--------

On r22 the top's checks ran in pieces, side by side, each with ``--only``
and its own folder::

    PASS  lock, size, design, structure, equiv, crossings
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement, grid, macros, levels, power
    PASS  electrical   13 of 13 items passed
    PASS  parasitics, corners
    PASS  lvs          7 of 7 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.15153 ns (at least 0), 1461 of 62156
            endpoints miss, by 41.92 ns in all
    FAIL  ir           2 of 3 items passed
            drop/VDD pass 1.0739 % (at most 1.2), 7.52 mV
            drop/VSS pass 1.0477 % (at most 1.2), 7.33 mV
            fail pending/drop/VSS: nothing fails under the pending row
            ibuf_top:ir:drop/VSS: remove the row

The IR row was removed (commit e02c9ad), and power and IR ran again::

    PASS  power        9 of 9 items passed
    PASS  ir           2 of 2 items passed

The record check failed first on the top's synthesized cells and cell
area, which runs/signoff.csv held from an earlier build; a run of size and placement with ``--record``
renewed them, and the record check then passed. The sign-off timer reads
setup -151.5 ps at SS, +18.3 ps at TT and +109.1 ps at FF in functional
mode, and hold +15.0, +10.5 and +3.3 ps at SS, TT and FF in both modes.
The checks that read only the RTL and the bench ran at commit e538bcd
(the RTL of this build)::

    PASS  bench        21 of 21 items passed (the runs took 48 s in all)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 3 items passed: bench_out_gbps 1561.4 (at
                       least 1600), as signoff/pending lists

The first piece that held routing and DRC was killed by the kernel for
memory at its routing check (20 GB), beside LVS; it ran again alone.

At 20:22 the machine's disk filled (the sign-off pieces' folders and four
copies of the build, 131 GB), and the pieces then running stopped with
write errors: the SDC, constraint and exception audits and the clock audit
(both in the functional audit, 108 minutes into their runs, after the six
timing sessions), and the second piece of routing and DRC (DRC was writing
its 720 windows' layouts). Old folders were deleted, and routing, DRC and
the IR check ran again.

Not done
--------

* The top's SDC, constraint, exception and clock audits on r22: a run of
  them takes about four hours after a layout on this machine (the six
  timing sessions, then one audit a mode of about 85 minutes), and did not
  fit in what was left of the session after the disk filled. The port
  registers' clock spread at the top is therefore unmeasured on this
  build (43.8 ps at SS on the build of run r15).
* The top's routing and DRC checks on r22. Their third piece (``-j 2``)
  was stopped when the session's time ran out, in DRC's window 39 of 720, about
  90 s a window with one core while the routing check's tiles held the
  other; the whole DRC takes about 18 hours at that rate, or about 90
  minutes with twelve cores free.
* The SRAM clock offsets, flat shift hold at FF and the top's setup, all
  worse on r22 than on r19d. Whether the tree stage's moves or the ECO
  stage's second moves of 127 drivers (whose nets were routed again) made
  the SRAM pins later is not known; r23, which was to tell, did not close
  its route.
