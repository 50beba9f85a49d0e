r06: clean build of both levels and the bench
=============================================

A fresh clone of the repository at the RTL of commit 8549c6f ran the CI
steps from an empty build folder and an empty home folder.

=========  ==========  ===========  ==========  ============  =============
level      synthesis   registers    placed      WNS at SS     placed
           cells                    area um2    after repair  utilization
=========  ==========  ===========  ==========  ============  =============
ibuf_port  84,224      30,456       18,118      -18.4 ps      65%
ibuf_top   93,030      23,165       197,815     -269.4 ps     65%
=========  ==========  ===========  ==========  ============  =============

The bench through the sign-off command passed 18 of 19 items at the top.
Figures: ``bench_in_gbps`` 1,600.3, ``bench_out_gbps`` 1,558.3,
``bench_credit_cycles`` 6, ``bench_stream_cycles`` 22. The run that failed is
``one_vl_1beat`` (1,484.8 Gb/s in, 1,340.4 out of 1,600):

    BENCH FAIL one_vl_1beat: input at 1484.8 Gb/s, below line rate (cycle 4267)

Sixteen descriptor slots a VL removed the prefetch limit of r05's tree
(1,163.6 Gb/s out with eight). The limit now is the walker queue: on port 0
a head request waits about 17 cycles before the walker takes it, and 16
entries cover only 16 of those cycles. The queue needs about 24 entries,
which changes the walker's pointers and the partition's request store.

The top's worst paths after repair are buffer-manager paths of 14 to 20
gates (free list and link banks), the 550 um wire from the reset
synchronizer at the north pin to the AHB slave, and wires between regions,
which placement estimates with low-metal resistance. Successive runs on
netlists that differed by one or two registered flags gave between -87 and
-270 ps, so one run is weak evidence for a small change.

Not run here: clock trees, routing, the whole sign-off command, coverage,
mutants and gate-level simulation.
