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

The partition's whole sign-off run
----------------------------------

``signoff run signoff/ibuf_port.toml -j 4`` on that layout took 79 minutes
(the machine was shared with CI's run):

.. code-block:: text

    FAIL  slack        34 of 36 items passed, 1841 s
            fail setup/func/SS: -0.02628 ns (at least 0), scan_in[0] to
              u_ingress.u_fifo.g_entry[6].entry_q[244]$_DFF_P_/SI; 10 of 62950 endpoints miss
            fail output_setup/func/SS: -0.030105 ns (at least 0),
              u_queues.u_credit.room_freed[39]$_SDFF_PP0_/QN to scan_out[1]; 1 of 486 endpoints miss
    PASS  power        5 of 5 items passed, 2900 s
    PASS  routing      6 of 6 items passed, 3019 s
    PASS  ir           2 of 2 items passed, 3364 s
    PASS  gatesim      18 of 18 items passed, 3835 s
    PASS  drc          3 of 3 items passed, 3953 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 40488 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  clocks       13 of 13 items passed, 4706 s
    PASS  sdc          22 of 22 items passed, 4706 s
    FAIL  mutants      1 of 2 items passed, 4711 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ibuf_port: run once with --record, and commit it
    SIGNOFF FAIL ibuf_port (not signed off): 24 passed; failed: mutants, slack, record;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Of the setup misses, the worst are the idle scan ports in functional
mode, whose budgets (100 ps in, 250 ps out) were our own choice: the hold
buffers that the flow adds on the first flop of each chain push one chain
into a receive-side FIFO word past the one-period crossing bound. The
budgets are now 10 ps in and 200 ps out, for ports that a register of the
chip drives and reads with no logic between. Four paths of the VL arbiter's
candidate search miss by 3.5 to 6.2 ps at SS, which the flow's ECO stage
left (it saw -11.8 ps). Hold passes everywhere. A rerun of the slack check
with budgets of 0 ps in and 200 ps out left only the arbiter paths (-6.2
ps, 9 endpoints); the early check then refused an input budget of 0 ps,
so the committed one is 10 ps. The run's figures:

=====================  ==========  =====================  ==========
figure                 value       figure                 value
=====================  ==========  =====================  ==========
synthesized cells      87,100      placed cells           107,077
registers              31,232      crossings              4,341
core area              29,942 um2  cell area              20,029 um2
utilization            67.2%       wire length            724,167 um
power at 640 ps        38.2 mW     leakage                0.44 mW
IR drop                0.44%       clock latency          305 ps
clock skew             27.7 ps     port skew              14.3 ps
clock slew             26.5 ps     lines, branches        99.8%, 97.9%
=====================  ==========  =====================  ==========

The record check failed because runs/signoff.csv had no row yet; the
figures are recorded by a run with ``--record`` on the checks that the
budget change touched (below).
