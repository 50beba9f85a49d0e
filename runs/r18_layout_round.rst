Run r18: release registers, the slave's shift clock and the scan ports
=====================================================================

Flat timing of run r17 missed three bounds that the constraints give: the
recovery of each partition's core reset synchronizer from its release
register, the AHB slave's crossings between ``hclk`` and ``core_clk``, and
the scan ports in functional mode. This run mends their causes in the flow
and constraints, lays out the top again, and runs every sign-off check of
both levels on the one build. The RTL is unchanged. The layout is the
build of commit 22866ff (eight threads); the sign-off runs are of commit
b9a2867, which adds only bench, document and pending-list changes.

The partition's placement and tree stages ran again, since their scripts
changed for the top, and wrote databases byte for byte those of run r17,
so every later stage of the partition and its views stood. The partition
of this build is that of run r17.

Causes and mends
----------------

Release registers. Global placement drew the four release registers
towards the buffer manager, whose ready flag feeds them, so each path to a
partition's ``core_rst_n`` pin crossed up to 830 um and met the
partition's clock, which comes about 88 ps before the top's. The
registers and the test mode's mux behind each now stand at their
partition's pin, held firm through global placement, and repair buffers
the ready flag's path to them, which has the whole period. Placed, the
reset's assertion from the ``core_rst_n`` pin to the farthest register
meets its 640 ps bound with 122 ps to spare.

The slave's clock in shift. The ``hclk`` mux stands at the ``hclk`` pin on
the west edge. The tree builder balanced its scan input with the
partitions' ``scan_clk`` pins by a chain of 22 buffers, which brought the
slave's ``hclk`` registers 255 ps after its ``core_clk`` registers at FF in
shift. Hold repair then put about 20 buffers on each of two of the slave's
crossings, which functional mode bounds at 640 ps. The tree stage now taps the mux's scan
input from the chain's net that brings the ``hclk`` registers nearest the
slave's other registers, and takes the rest of the chain out::

    scan clock: 91 hclk registers at 796.3 ps, 323 other registers of the slave at 526.2 ps, chain of 31 nets
    scan clock: hclk mux scan input on clknet_11_1_0_scan_clk, hclk registers at 517.3 ps against 526.2 ps

Scan ports. The flow's own mode left the partitions' scan ports untimed:
their first and last registers are timed against the partitions'
functional clock pins, which ``scan_clk`` reaches only inside the
partitions, and the two clock groups exclude each other. Setup repair then
buffered these routes of about 1.1 mm with chains of up to 50 ``BUFx2``
cells, 3.9 ns long. The flow's mode now bounds the scan ports at 3,200 ps
as functional mode does, with the scan inputs arriving on ``core_clk``
too. After the tree the route to ``u_port3`` still carried 42 such buffers
and missed by 410.4 ps on global routes, where setup is not repaired; the
ECO stage sized them up.

Layout
------

Worst setup slack of the top by the layout tool at SS, in ps:

=============  =========  =========  =========  =========  =========
run            placed     tree       global     route      ECO
=============  =========  =========  =========  =========  =========
r18            -23.8      -96.7      -430.3     -402.5     -105.3
r17            -0.6       -104.9     -385.1     -379.0     -191.6
=============  =========  =========  =========  =========  =========

Hold is met after the ECO stage (+4.1 ps). The route stage left 1,831
router violations, which the ECO stage closed, and none are left. The
worst paths now start at bank 8's free-list refill and the walkers' block
requests and end at other banks' free lists and the link SRAMs' read
addresses (-80 to -105 ps); the read crossbar's hop is at -92.2 ps. The
top's cells take 213,236 um2 (60%), and synthesis gave 103,013 cells.

Flat timing
-----------

``make timing-checks`` on this build (both netlists and their SPEF), worst
slack in ps at SS unless noted:

=============================================  =========  =========
path group                                     r17        r18
=============================================  =========  =========
release registers to the core reset synchron.  -281.3     +20.6
AHB crossings, ``core_clk`` to ``hclk``        -89.7      +289.5
AHB crossings, ``hclk`` to ``core_clk``        > -38.7    +92.6
``scan_in`` ports (3,200 ps)                   -730.1     +1,010.6
``scan_out`` ports (3,200 ps)                  -434.6     +442.3
``core_clk``                                   -191.6     -105.3
``rx_clk0`` to ``rx_clk3``, link inputs        -199.7     -194.6
functional hold, SS                            +5.3       +20.4
functional hold, FF                            +3.6       +4.4
shift setup                                    +228.4     +222.6
shift hold, SS                                 -564.3     -572.7
shift hold, FF                                 -397.0     -429.2
=============================================  =========  =========

The r17 column is from the CI trial of commit b3e12fc, whose top DEF was
byte for byte that of run r17, and its reports hold only the ten worst
paths of each group, so the ``hclk`` to ``core_clk`` figure of run r17 is
known only to lie above the tenth path of its group. Its ``rx_clk`` figures were left out of the project's
notes of run r17.

The link inputs miss in flat timing on both builds. Each ``link*`` input
crosses eight ``BUFx4`` hold buffers and two more at the top, about 450 ps
at SS. At the top the partitions' views hide their receive registers, so
the constraints count the 30 ps hold budget from the ``rx_clk`` pin, and
the receive registers' tree (about 220 ps at SS) is then paid in hold
buffers. Flat timing counts the input budgets from the mean register
arrival, as the sign-off command does, and finds the buffers too long for
setup. No change of this run touched it.

Clocks (``checks/clocks.tcl``):

=============================  ===============  ===============
item                           r17              r18
=============================  ===============  ===============
core_clk insertion, SS         559.9            590.7
chip skew, SS                  86.5             112.8
data SRAM offsets, SS          -45.6 to -16.1   -44.9 to -17.8
link SRAM offsets, SS          -38.9 to -22.5   -30.9 to -8.9
top hold buffers               8.06%            8.30%
=============================  ===============  ===============

Scan shift, the four-state reset check and equivalence pass at both
levels.

Bench
-----

Two survivors of the top's mutant draw now fail the bench, both in the
``latency +one_vl`` run, which grows from 4,527 to 7,032 cycles:

* The split-end credit check runs on all four ports together, on VLs 6,
  0, 3 and 5, and catches a room adder constant of ``u_port0``'s credit
  unit (``ibuf_credit.sv`` line 67) with ``port 0 VL 6: update for block 6
  of 6 sent 7 cycles after the read of its last beat was decided, expected
  at most 6``.
* A phase at the start of the run has ports 0 and 1 store into bank 9's
  free list in one cycle, behind a packet of port 2 that holds block 0 of
  that bank, and catches the second push lane of bank 9
  (``ibuf_bufmgr.sv`` line 437) with ``port 2 VL 1 oport 3: beat 0 of
  packet 3416, byte 0 is 1c, expected 14``.

Each was seen to fail on a copy of the RTL with only that instance
changed, and passes on the RTL. The other three survivors stay: bit 5 of
``u_port3``'s arbiter candidate match changes only the spacing of head
requests, which the specification does not bound; the same-edge path of
bank 11's link write queue is reached once in the whole list, in another
bank; and ``u_port2``'s receive-side reset copy changes nothing at the
pins within the 16-cycle reset.

Sign-off
--------

The partition's whole run (``signoff run signoff/ibuf_port.toml -j 6``,
80 minutes beside the top's layout) passes every check, with the figures of
run r17::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed (0.404 % VDD, 0.360 % VSS)
    PASS  drc          the deck ran on 65 of the die's 324 windows
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ibuf_port: 27 passed

The bench's two new checks were merged while that run went on, so its
bench, coverage, gate-level simulation and mutant checks ran again on
commit b9a2867 (``--only bench,coverage,gatesim,mutants -j 3``). All four
pass: 27 of 30 mutants and 15 of 20 in control logic, 99.8% of lines and
98.1% of branches. A second whole run of the partition on that commit was
stopped at its start, when memory ran short beside the top's run.

The top's whole run (``signoff run signoff/ibuf_top.toml -j 10 --record``)
on this build::

    PASS  lock, size, design, structure, bench, coverage, equiv
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all 90 % (at least 85), 27 of 30 caught;
                       control 75 % (at least 70), 15 of 20 caught
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        9 of 9 items passed
    PASS  crossings    9 of 9 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 720 of the die's 3600 windows
    PASS  placement, grid, parasitics, corners
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row
            ibuf_top:electrical: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.096635 ns (at least 0),
            u_rxbar.g_port[2].g_region[1].data_q[126] to
            u_rxbar.g_port[2].g_region[2].data_q[126]; 1964 of 62156
            endpoints miss, by 56.93 ns in all
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.5791 % (at most 1.2), 11.1 mV at
            clkbuf_9_5__f__14218_ (432.918, 246.78)

Every electrical limit holds; the one failure is the pending row, which
the build of run r15 had needed and which is now removed. Setup misses only
at SS in functional mode. At TT it passes by 56.0 ps, and hold passes at
every corner in both modes (worst +1.7 ps, at FF). The VSS drop is 1.58% (VDD 1.07%) at a clock buffer in the
first row above the macro row at x = 433 um, where the cells along that
row read 1.0% and more. The ECO stage moves the SRAM clock pins' drivers
away from the macros' side edges, whose rails are fed from one side, and
this buffer is not among them.

The timer's six sessions ran one after another, about 19 minutes each,
and the SDC, constraint, exception and clock audits, one session a mode of
about 85 minutes, after them. The shift audit started 3 h 28 min into the
run, so the two would have ended about 6 h 20 min in, and the run was
stopped during the shift audit to close the session. The SDC, constraint,
exception and clock audits therefore did not end on this build; their last
results are those of run r16 on the build of run r15. The routing, levels
and goals checks had not reported by then either. A separate run of those
three (``--only routing,levels,goals -j 3``) was still in its routing check
after 30 minutes, with 16 GB in use, and was stopped too. The project's IR
share check, which reads the top's IR result, was not run on this build.

Not done
--------

* The link inputs' hold buffers, which flat timing finds too long for
  setup, were not changed.
* The top still misses setup at SS, on the buffer manager's free lists and
  link read addresses and the read crossbar's hop.
* The VSS drop at the clock buffer above the macro row was not mended,
  since that needs another layout and sign-off.
* The bench's bank 9 phase repeats a nine-line wait-and-release step of
  the bench, which one task could serve.
