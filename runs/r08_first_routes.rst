r08: first clock trees and routes
=================================

This run took both levels past placement for the first time, at commits
3de345e to 5b54f24, with the stages 6_cts to 9_eco and the GDS merge of
``flow/``. The partition routes; the top does not yet route cleanly.

Clock trees
-----------

The first partition tree, with LVT buffers, took 17,148 hold buffers
(+6.8% area). Nearly all of them sat on scan paths: the scan inputs and
``scan_en`` were timed against the ideal scan clock, so every first chain
flop and every scan-enable pin missed hold by the tree's latency (-357 ps
at worst, 4,368 of 5,301 failing ends on ``scan_clk``). Timing those ports
from the mean register arrival, as every other budget already was, cut the
hold buffers to about 6,100 at the tree and global route.

================================  ===========  =============  ==========
partition tree                    latency at   registers lie  hold
                                  SS (ps)      apart (ps)     buffers
================================  ===========  =============  ==========
LVT buffers, scan ports ideal     44 to 383    108            17,148
RVT buffers                       55 to 500    123            not run
SLVT buffers, scan ports at mean  39 to 333    94             4,421 + 2,020
================================  ===========  =============  ==========

The top's first tree ran 8 to 31 levels deep, with insertion up to 918 ps.
The core clock crossed the die to its scan mux, a single complex gate placed
far from the pin, before the tree proper began, and each clock gate's x1
cell drove a BUFx24 root (118 ps). With the muxes moved to their clock pins
and a BUFx12f root the insertion fell to 485 to 534 ps at SS.

The SRAMs leave the tree while it is built and get a tree of their own.
Three ways of hanging it were tried:

=========================================  ====================  ===============
SRAM clocks                                offset at SS vs plan  hold at FF
=========================================  ====================  ===============
leaf per bank or SRAM from nearby nets     -91 to +283 ps        not judged
own tree, root in the write channel        -7 to +4 ps           -184 ps
own tree, root by the scan mux (kept)      -9 to +1 ps           +33, +113 ps
=========================================  ====================  ===============

The root in the write channel drew its clock from the trunk ahead of the
mux, which feeds the partitions and is mostly wire, so it scaled less than
the registers' tree from SS to FF and the SRAMs came 184 ps late there.

Partition
---------

After the arbiter, wait-slot and queue-head changes of commit d6ac70f and
the 400/240 ps boundary split, the routed partition of 391 rows:

==============  =========  ========  ========  =====  ===========
stage           WNS (ps)   TNS (ps)  hold WNS  DRC    utilization
==============  =========  ========  ========  =====  ===========
CTS             -72.8      not kept  -15.2     -      -
routed          -67.5      not kept  -38.1     0      -
ECO, 391 rows   -16.4      -796.9    +1.1      0      72%
ECO, 417 rows   -19.7      not kept  0.0       0      68.4%
==============  =========  ========  ========  =====  ===========

The router finishes in about a minute with no violation. 72% is over the
68% limit, so the core grew to 417 rows (68.4%, still over) and then to 421
rows. The last misses are the arbiter's candidate search (19 gates) and the
input registers of the top's pins, whose clocks sit about 35 ps before the
mean arrival. The routed partition's netlist is proved equal to the RTL,
and its scan chains (8 of 3,834 flops) and reset check pass.

Top
---

==========================================  =======  =========  ==============================
floorplan                                   RTL      placed     global route
                                                     WNS (ps)
==========================================  =======  =========  ==============================
1,105.6 x 276.4 um, 25 um write channel,    d2805c3  -300.1     24% of the die over, up to
7 um pin channels, density 0.75                                 325%
1,166.1 x 291.5 um, 40 um, 12 um, 0.75      d6ac70f  -143.8     12% over, up to 155%
1,194.2 x 298.5 um, 40 um, 12 um, 0.6,      b699d66  -277.9     16% over, up to 313%
smaller routing reserves
==========================================  =======  =========  ==============================

The hot spots lie in the write channel over partitions 1 and 2 and at the
bottom of the macro row, where every pin channel takes the data, address
and control of the two macros that face it. The router counted 4,644 nets
across the die centre, where the floorplan's budget had 2,960. Density 0.6
spread the buffer manager and its transit registers, and its misses are
mostly wire (300 to 350 um from the buffer manager to the transit
registers, detours of 2 to 3).

Not run in this record: a whole sign-off run, the top's detailed route,
flat timing and the clock checks on routed netlists.
