Run r14: a second ECO round on the closed route
===============================================

The sign-off command's checks of run r13 found three misses that the layout
tool had not seen, because the ECO stage repaired on global route estimates
while the routed database still had shorts:

* IR drop 1.32% on VDD and 1.40% on VSS against 1.2%, worst at
  ``clkbuf_leaf_54_sram_clock_tree`` (627.1, 197.4 um),
* 21 pins over the 0.32 ns slew limit at SS, worst 0.44 ns,
* setup at SS 109 ps short, where the ECO stage's own report read 123.6 ps.

Cause
-----

The four cells over the IR limit, and most of the 17 over 1.0%, are leaf
buffers of the SRAM clock tree and their neighbours. An SRAM's clock pin
lies on its edge, so the tree builder places the buffer at the end of a row
in the pin channel, right against the macro's halo. The row's rail is fed
there from one side only, and the nearest M5 strap is 3.4 um away. The same
buffer draws the largest current of its row, since it drives two SRAM clock
pins every cycle.

The slew misses are mostly nets from a partition's output pin to a hold
buffer a few tens of um away that detour round the write channel (45 fF of
wire on ``u_port2/chain_desc[23]``), and the write stations' inputs in
region 2. The repair had seen these nets on global routes.

Fix
---

The ECO stage keeps its first round, which closes the route exactly as in
run r13 (609 router violations before it, none after). On the closed route
it then extracts and makes a second round:

* each driver of an SRAM clock pin that stands within 3 um of a macro's
  halo moves 3 um clear of it, under the channel's straps (25 buffers),
* slew is repaired on the extracted wires (77 cells resized, 52 buffers),
* the 142 nets of moved, resized and new cells are routed again (1,763
  violations in the first pass, none after eight),
* then rounds of setup and hold repair on the extracted wires, each routed
  and extracted again and undone if it does worse. One round was kept.

The layout tool's own design repair also buffers most nets into or over
blocks against neighbours that may throw them. No sign-off limit asks for
that, and on this top it wanted 14,165 buffers on 9,463 nets, so the second
round sets it aside. A trial of the repair rounds alone, without the moves
and the slew repair, reached -105.9 ps and left 26 pins over the slew limit.

Results
-------

Build of commit 6265b56 at eight threads. The top's stages up to the route
are byte for byte those of run r13, and so is the partition.

==================================  ===========  ===========
figure                              run r13      run r14
==================================  ===========  ===========
ECO stage WNS (ps), extracted       -123.6       -97.0
ECO stage TNS (ps)                  -44,560.7    -47,177.9
ECO stage hold (ps)                 -1.3         +4.7
router violations after ECO         0            0
slew violations (layout tool)       8            0
design area (um2)                   210,248      210,255
==================================  ===========  ===========

``make timing-checks`` on the extracted chip::

    mode   corner check    slack ps  status
    func   slow   setup       -96.8  fail
    func   slow   hold        -23.9  fail
    func   fast   hold        -34.0  fail
    shift  slow   setup       385.4  pass
    shift  slow   hold       -555.4  fail
    shift  fast   hold       -381.3  fail

    clocks at slow, mean core_clk register arrival 509.4 ps
    core_clk insertion             584.6 ps       650 ps             pass
    core_clk skew, chip            134.7 ps       120 ps             fail
    core_clk skew, u_port0         29.3 ps        60 ps              pass
    data SRAMs offset (48 pins)    -100.6 to -73.1 ps  -60.0 +/- 15.0 ps  fail
    link SRAMs offset (32 pins)    -101.5 to -84.1 ps  -60.0 +/- 15.0 ps  fail
    hold buffers, ibuf_top         8.45 %         under 7 %          fail

At FF the chip's skew is 101.0 ps and passes. Scan shift through every
chain and the four-state reset check pass at both levels.

The SRAM offsets are measured against the mean arrival of every register
of the chip, which the partitions' 125,000 registers dominate. The SRAM
tree aims at the mean of the top's own registers, which arrive about 28 ps
before the partitions'. Against that mean the SRAMs sit at -46 to -72 ps.
Moving them later would not gain setup: with the SRAMs where they are, the
paths into them miss by 105 ps and the paths out of them by 75 ps (run r13,
at the layout tool's reading), so a later SRAM clock moves the miss from
the one side to the other.

Hold buffers at the top, by the first register or pin that they feed, on
the routed top of this run (30,944 buffers, 2,576.5 um2 by the cells'
outlines):

====================================  =======  ========
load                                  buffers  um2
====================================  =======  ========
write stations, D                     7,650    647.2
partition inputs                      7,224    628.9
scan inputs (SI) of the top's flops   8,979    721.1
other                                 7,091    579.3
====================================  =======  ========

The partitions' registers arrive later than the top's, which the hold
buffers on the partition inputs pay for, and the scan chains, stitched by
place, join flops on gated branches of different arrival.

Sign-off command on the routed top
----------------------------------

``signoff run signoff/ibuf_top.toml -j 12 --only`` with every check but DRC,
on the build of commit 6265b56, with the machine shared with a CI trial and
later the partition's run. Excerpt::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        20 of 20 items passed
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  power        9 of 9 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ibuf_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.10183 ns (at least 0), u_rxbar.g_port[1].g_region[2].valid_q$_DFF_P_/QN
              to u_rxbar.g_port[1].g_region[1].data_q[125]$_DFF_P_/D; 1495 of 59941 endpoints miss
            fail output_hold/shift/FF: -0.021223 ns (at least 0), u_port0/scan_out[0] to scan_out[0]
            fail hold/shift/FF: -0.004457 ns (at least 0), u_ahb.core_rdata[20]$_DFFE_PP_/QN
              to u_ahb.ahb_rdata[20]$_SDFFE_PP0P_/D; 2 of 59933 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    ERROR macros       18 of 19 items passed
            error model/ibuf_port: the model cannot be read: no output
    ERROR sdc          0 of 1 items passed
            error run: openroad exited with -15: no output; see .../timing/func/SS/audit.log
    ERROR exceptions, clocks, constrained (the same)

The run's other checks were stopped after 3 h 10 min. The exceptions audit of
shift mode at SS had run for an hour and written 66,430 lines, about 84 a
minute, and the functional audit at SS waited behind it, with the SDC,
constraint and clock checks, which read the same sessions. The stop ended
these and the macros check's model of the partition as errors. The top's
SDC, constraint, exception and clock checks have not reported on a routed
top in any run. CI's early check passes the SDC and constraint checks on
the placed top, the layout tool counts no constraint that matches nothing
at any stage, and the project's clock check (above) measures the trees.

The IR check's worst cell is now ``clkbuf_4_0_0_sram_clock_tree`` at
(237.8, 161.2) um, 7.70 mV on VDD (1.10%) and 8.17 mV on VSS (1.17%). The
slew items pass in both modes at every corner, so the electrical check
failed only on its pending row, which is gone. Mutants: 26 of 30 over all
modules and 14 of 20 in control logic, both bars met.

The worst setup path at SS now starts at a valid bit of the read crossbar,
which selects 256 data bits of the next station. Then come the write
stations into the data SRAMs (-95.8 ps), the chain queues and the walkers
into the link SRAMs (-90 ps), and the AHB crossing's one-period bound
(-12.8 ps). That path carries 17 hold buffers, which the flow's mode adds
because shift clocks both sides of the crossing with ``scan_clk``, the core
side about 500 ps later than the ``hclk`` side.

The routing check traces the wires and then checks the die in strips on
two tilings, leaving out the false markers at the tiles' edges. Its strips
waited behind the audit sessions, and once those were stopped the check
ended in 45 minutes::

    FAIL  routing      6 of 7 items passed, 12991 s
            fail pending/*: nothing fails under the pending row ibuf_top:routing: remove the row

Every item of the check passes: the first tiling reported 665 markers and
the second 308, and none of them stands. The pending row is gone. DRC was
left out: a whole run of it takes about 13 hours at four cores.

The run ended with::

    FAIL  levels       0 of 1 items passed
            fail ibuf_port: no run of its own has judged this GDS
    OPEN  goals        2 of 3 items passed
            fail bench_out_gbps: 1561.4 (at least 1600)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ibuf_top (not signed off): 18 passed; failed: macros, routing, clocks,
      electrical, sdc, constrained, exceptions, levels; open: slack, goals; not run: drc

Partition
---------

The partition is unchanged since run r11. Its routing check, run alone
first, passed in 10 minutes at three cores: the first tiling reported 275
markers in four strips (end-of-line keep-out and spacing on M3 and M4,
most), the second six, and none stands. The top's routing check of run
r13 had been stopped during its first tiling, after four strips (103
markers of the same kinds), so those markers were never judged.

The partition's whole run (``signoff run signoff/ibuf_port.toml -j 3``,
81 minutes, after the crossing entry for ``scan_clk`` went in commit
dae4259), excerpt::

    PASS  lock, size, placement, structure, design, grid, equiv, lvs, crossings,
          parasitics, corners, coverage, rtl, power, bench, routing, ir, gatesim,
          drc, exceptions, clocks, constrained, sdc
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: chain_credit
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.000274 ns (at least 0), reg_budget[6] to reg_budget_q[6]$_DFF_P_/D
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  record       12 of 13 items passed
            fail listed: 7 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL ibuf_port (not signed off): 23 passed; failed: electrical, record;
      open: mutants, slack

DRC ran on 65 of the die's 324 windows, the sign-off command's sample.
``chain_credit`` goes straight into the AND of its register's synchronous
reset. The record lacks the bench figures, which were added to the
sign-off command's figures after run r09, and the run was made without
``--record``. Hold is met by 4.7 ps, and the IR drop is 0.39% on VDD and
0.47% on VSS.

With both reports, ``checks/ir_share.py`` passes::

    rail      partition %    top %    sum %  limit %  status
    VDD             0.387    1.100    1.487      2.0  pass
    VSS             0.469    1.167    1.637      2.0  pass

Bench time
----------

With nothing else on the machine (load under 2), ``signoff run
signoff/ibuf_top.toml --only bench`` passed 20 of 20 items, and its figure
``rtl_simulation_s`` gives 33.5 s for the eleven runs, against the 40 s
budget. Inside the whole run above, with the machine busy, they took 47 s.

CI
--

A trial of commit 91ba5b8 from a fresh clone, with an empty HOME, passed
all 12 steps in about 75 minutes, with the sign-off run above on the
machine.

Next
----

* Delay the top's register tree by about 28 ps against the trunk to the
  partitions, which would bring the chip's skew under 120 ps, the SRAMs to
  their planned offset, and some of the hold buffers on the partitions'
  inputs back. A trial put two delay buffers (BUFx2, about 15 ps each)
  between the top's clock mux and its tree, with the SRAM tree following
  as before. It reached -102.0 ps after the tree stage (-104.0 here) and
  -342.7 ps on global routes (-282.8), and its route did not close: 1,167
  violations after the route stage and 876 after the ECO stage, so it
  was not extracted and is not in. The top's route follows changes from
  the tree stage on loosely, and the congestion at the cluster's pin
  channels has to come down first.
* Repair hold in shift mode at the top in the ECO stage (two AHB
  registers, ``scan_out[0]``).
