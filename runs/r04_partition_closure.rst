r04: partition setup closed at placement
========================================

The queue unit's deep paths were restructured (commit 830557d): the credit
sums are computed with and without a freed block and selected last, the
adders are split in halves with both upper carries, the arbiter keeps a
one-hot VL per table entry, the queue pop is the last select, and the
counters step byte by byte. The three-edge credit path is unchanged.

===================  ==========  ===========  ========
run                  WNS ps      TNS ps       area um2
===================  ==========  ===========  ========
before, same tree    -23.4       -3,493.5     15,032
after                0.0 (+10.9  0            15,631
                     worst)
===================  ==========  ===========  ========

The repair is not stable: on a nearly identical netlist the standard
repair undid itself and ended at -37.6 ps, while a repair aiming at 20 ps
of margin reached +25.6 ps. Placement utilization was then 76% in the old
outline, so the partition was resized to a core of 253.2 x 95.31 um for
68% routed, and the die to 1,064.4 x 266.1 um.
