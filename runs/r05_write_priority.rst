r05: block allocation at gapless line rate
==========================================

The buffer manager's own bench drove all four ports at one beat per cycle
with no gap between packets, random banks and walkers reading at full
rate, for 20,000 cycles a seed.

At that rate a port's write bus has no spare cycle: a two-beat block takes
two cycles to arrive and its grant blocks the port's next cycle. Every
cycle in which a waiting block finds no bank is lost for good, and the
partition's block staging overflows. The full-chip workload lost 6 to 16
packets a port in 3,000 cycles.

=====================================  ===========  ===========  =========
allocator                              no grant     staging      commit
                                       (port-       overflow
                                       cycles)      (stalls)
=====================================  ===========  ===========  =========
four banks a cycle, reads first        928 to 1006  820 to 988   0ca3836
eight banks, three-entry free lists    123 to 143   51 to 112    a407f61
writes first, 16 staged blocks         0            0            4bcc65d
=====================================  ===========  ===========  =========

Of the failed bank checks in the second row, 761 of 928 were write slots
already taken by reads. Reads were decided 9 to 12 edges ahead of their
SRAM edge and writes 5 to 9, so reads always came first. The fix holds a
granted block eight more cycles in the partition, which puts every write
13 to 16 edges ahead, before any read of its bank edge. A read that meets
a write now waits a cycle, which only delays the read link (550 to 630
reads a run waited). Staging grew from 8 to 16 blocks (4,608 flops).
This reverses the plan's rule that a read waits only for another read;
the design review record has the row.
