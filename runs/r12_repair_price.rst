r12: the top placed within the clock, and the RTL check's memory
================================================================

Runs on the top at commits 14d3656 (the layout of the CI trial of run r11),
dc598ce, 3967c03 and 7bb2bdb, with the partition unchanged from run r11.

Setup repair
------------

The placed top of the CI trial of 14d3656 missed 640 ps by 322.0 ps. Its
repair had stopped early, and the layout tool said why::

    Room was not short (78908 um^2 free, 282.3 % of the cells): further steps
    gained less than they cost (rows marked x). At this slack 1 % of the
    period is worth 0.9 % of area.

The flow's setup repair also kept the logic's form (a list of moves without
rebuilding cones). The top's core is three quarters free outside its
blocks, so area is cheap there. A trial on that placed database, with the
repair allowed every move and 1 % of the period priced at 20 % of the area
it moves, gave:

===========================  ===========  ===========
placed top of 14d3656        before       after
===========================  ===========  ===========
WNS (ps)                     -322.0       -277.3
TNS (ps)                     -55,878      -7,442
endpoints missing            1,548        181
design area (um2)            205,595      205,649
===========================  ===========  ===========

Every miss left but the reset's was within 15 ps. The flow now gives each
stage's repair a price from the level's settings (20 at the top, none in
the partition) and lets the top's repair rebuild cones before routing. The
price and the tool's own options stand in ``tools/pnr_hooks.tcl``.

Reset registers
---------------

The worst path ran from the write crossbar's one reset register,
``u_wxbar.rst_n_q``, to the bank selects of stations along the whole strip,
over 1,133 um of wire and 23 buffers. The north registers' reset register
drove the four ports' registers along the north edge in the same way
(-71.8 ps). Each station and each port's north registers now take their own
copy of the synchronized reset (commit dc598ce). The reset still reaches
every register one cycle after the synchronizer, and all twelve bench runs
pass. The placed top then met 640 ps at SS (+2.7 ps, no endpoint missing).

The RTL check's memory
----------------------

The sign-off command's RTL check on the top was killed by the kernel again,
this time with little else running (run of the sign-off command on the
layout of 14d3656, below). Its synthesis read of the buffer manager alone
passed 18 GB in the generic technology mapping. Before mapping the buffer
manager held 1,120 ``$mod`` cells: each rotating priority (link SRAM port
arbiters, walker order, port order) took a port's place in the turn as a
signed remainder, ``(q - turn + 4) % 4``, which the check's reader builds as
a 32-bit divider. The places are now two-bit differences that wrap (commit
3967c03). The same read of the whole top then took 54 s and 2.2 GB. The
scheduler's and allocator's assertions still compare the orders with the
remainder form, and hold in all twelve runs.

Density at the cluster
----------------------

With the new RTL the placed top missed by 33.6 ps (36 endpoints), and a
second repair at high effort on that database took it to -23.2 ps. Its
global route was more crowded than before, and the detailed route was
stopped with 11,592 violations after three iterations::

    6% of the die asks for more than detailed routing can fill, up to 158% near (604.2, 248.5) um.
    With 17241 tracks over 115% and 0 gcell edges short of free tracks

The crowding lies just above the link SRAM cluster, at the north mouths of
its pin channels, through which every link SRAM net leaves. Cell area over
the cluster's top edge (x = 560 to 640 um, y = 245 to 262 um), with the
north band as a whole for comparison:

=========================  ==========  ===========  ==========
placement                  strip       north band   placed WNS
=========================  ==========  ===========  ==========
14d3656, density 0.75      75.4%       20.1%        -322.0
3967c03, density 0.75      80.3%       21.3%        -33.6
3967c03, density 0.60      70.1%       20.6%        -11.5
3967c03, density 0.50      71.5%       20.4%        -22.4
=========================  ==========  ===========  ==========

At 0.60 (with high effort in the placement and tree stages) the global
route asked at most 141% near (589.4, 245.1) um, with 6,104 tracks over
115%, and setup was -108.5 ps after the tree. The flow now places the top
at 0.60 with high effort in the placement repair alone (commit 7bb2bdb),
since high effort at the tree stage doubled its time for no gain. The
detailed router also gets 30 minutes a call to go on with new starts.

Trials not kept
---------------

* Partial placement blockages in the cluster's pin channels (25%) and over
  its north edge (40%), with and without routability-driven placement:
  placed WNS -329 and -360 ps, since the buffer manager's cells were pushed
  away from the link SRAM pins. The script also put the strip over the
  lower half of the cluster, as it took the cluster's top edge from the
  last macro it read. Not taken further.
* High effort in the clock tree stage's repair: -108.5 ps against -105.9
  ps at normal effort, in about twice the time.

Sign-off command on the layout of 14d3656
-----------------------------------------

The whole run without DRC and LVS was started on the CI trial's layout of
run r11 and stopped once the RTL check had failed, to free the machine for
the runs above. Checks that finished::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    OPEN  rtl          0 of 1 items passed (read_slang: yosys exited with -9)
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  coverage     3 of 3 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1406 s
    PASS  placement    4 of 4 items passed, 2105 s

The bench note said the runs took 61 s in all.

Routed top
----------

The build of commit 7bb2bdb took both levels to GDS (eight threads, in
CI's order). The partition's figures equal run r11's. The top:

==============================  ===========  ============
figure                          run r11      run r12
==============================  ===========  ============
placed WNS (ps)                 -322.0       -14.5
tree stage WNS (ps)             -340.6       -94.8
global route WNS (ps)           -493.5       -392.1
ECO stage WNS (ps), estimates   -345.5       -172.9
ECO stage hold (ps)             +5.2         0.0
router violations, route stage  2,185        2,342
router violations, ECO stage    1,438        2,413
design area after ECO (um2)     209,732      211,088
==============================  ===========  ============

The route stage stopped after four rounds at 2,342 violations in nine
minutes, well inside its 30-minute limit, and the ECO stage's repair
started the router again from 6,022. The violations gather just above the
link SRAM column at x = 600 to 609 um (``more nets than tracks``, 499 shorts
on M6), and shorts among them still stop extraction, so the ECO stage
repaired on global route estimates.

The worst routed paths end at the link SRAMs' address pins. On one of them
(``u_bufmgr.gen_walker[1].u_walker.head_copy[27]`` to bank 1's ``raddr_in``)
the walker's register is clocked at 557 ps, through 16 buffers behind the
scan mux, and the SRAM at 396 ps, so the capture comes 160 ps early where
the plan asks for 60 ps before the mean register arrival. The register
tree's depth at the die centre, and the plan's early clock for link SRAMs
whose inputs are as critical as their outputs, are the next things to
look at.

Sign-off command on the routed top of 7bb2bdb
---------------------------------------------

Every check but DRC, LVS and the mutants (run on their own, above) was run
on the build of commit 7bb2bdb, which equals the CI trial's layout byte for
byte, with the bench of commit 4b3884c. The RTL check was run again alone
once the scheduler's slot registers were listed without partners (commit
4e6f679). Excerpt::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        20 of 20 items passed (the runs took 50 s in all)
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  rtl          5 of 6 items passed
          fail registers: 412 of 25174 registers' next states differ from the RTL
    PASS  rtl          (alone, with the slot registers listed) 50 of 87249 compare points rest on 20000 random cycles
    PASS  crossings    10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 8 pins over; worst u_bufmgr._072371_/C1 0.3796 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 42 items passed
          fail setup/func/SS: -1.7568 ns (at least 0), scan_in[26] to u_port3/scan_in[2]; 2976 of 59941 endpoints miss
          fail output_setup/func/SS: -1.9061 ns (at least 0), u_port2/scan_out[0] to scan_out[16]
          fail setup/func/TT: -1.1562 ns (at least 0), scan_in[25] to u_port3/scan_in[1]; 42 of 59941 endpoints miss
          fail hold/shift/SS: -0.16531 ns (at least 0), u_ahb.core_rdata[17] to u_ahb.ahb_rdata[17]; 1854 of 59933 endpoints miss
          fail hold/shift/FF: -0.15881 ns (at least 0), u_port2/wr_data[35] to u_wxbar.g_region[2].g_port[2].data_q[35]; 1903 endpoints miss
          fail output_hold/func/FF: -0.037438 ns (at least 0), u_port0/scan_out[0] to scan_out[0]
    PASS  corners      11 of 11 items passed

The sign-off timer extracted the routed top itself, despite the router's
shorts. At TT, functional setup misses on 42 endpoints only, and the worst
functional misses at every corner lie on the scan ports,
which functional mode times against ``core_clk`` from the west edge to the
far partitions. Shift mode misses hold on about 1,900 endpoints, since the
flow repairs hold only in functional mode. These are the first sign-off
timing figures of the routed top, and all three findings are new.
