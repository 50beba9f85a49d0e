r09: clean build at 00b916c and the partition's first whole sign-off run
========================================================================

A clean build of both levels in CI's order at commit 00b916c, and the
sign-off command's whole run on the partition from that build (its layout is
byte for byte the one that CI builds). The top stops at global route.

Partition
---------

The partition has 421 rows, the 400/240 ps boundary split, scan inputs
timed from 0 ps in the flow's mode, and the arbiter, wait-slot and
queue-head changes of commit d6ac70f.

=========  =========  ==========  ========  ============  ==========
stage      WNS (ps)   TNS (ps)    hold WNS  area (um2)    utilization
=========  =========  ==========  ========  ============  ==========
place      -2.6       -7.5        0         18,660        62%
CTS        -27.7      -2,192.0    -9.0      19,637        66%
groute     -24.7      -2,018.3    +0.2      19,785        66%
route      -10.6      -149.2      -76.8     19,785        66%
ECO        -11.8      -571.0      +0.9      20,134        67.2%
=========  =========  ==========  ========  ============  ==========

The router finishes with no violation and no unrouted net. The ECO stage
mends the 76.8 ps of hold that the extracted wires brought, for 349 um2 of
cells, and gives back 1.2 ps of setup. The routed partition has 107,077
cells, of which 7,274 hold buffers take 2.9% of the cell area, and 17.2%
SLVT. Its netlist is proved equal to the RTL, and its 8 chains of 3,903
flops shift and its control outputs are known after reset.

Top
---

=========  =========  ============  ========  ================================
stage      WNS (ps)   TNS (ps)      hold WNS  note
=========  =========  ============  ========  ================================
place      -120.6     -35,741.9     0         58% of the core
CTS        -182.9     -166,750.3    +0.8      SRAMs +1.5 to +16.5 ps off plan
groute     -519.0     -1,326,815.1  +0.2      15% of the die over capacity
=========  =========  ============  ========  ================================

Setup is not repaired on the top's global routes, whose detours round the
congestion of the write channel and the pin channels make most of the
-519.0 ps. The placed misses are crossbar hops of about 300 um between
regions (``u_wxbar`` stations) and the walkers' link requests into the link
banks (13 to 16 gates). Hold repair took 29,240 buffers, 8.5% of the top's
cell area, over the 7% of the specification; where they sit was not
analysed. The globally routed netlist is proved
equal to the RTL, and its scan chains and reset check pass.

The CI sequence at this commit took 30 minutes without the mutants and
passed 9 of 11 steps; the flow gate and the timing checks failed on rows
that the pending list did not have yet. At 6dac592, with those rows and the
mutants, it passed 12 of 12 steps in 50 minutes. The mutants then caught
23 of 30 over all modules (the draw follows the RTL, and 25 of 30 was
measured on the RTL that the bench was strengthened on); the control-logic
draw passed.
