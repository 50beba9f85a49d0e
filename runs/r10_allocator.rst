r10: third allocator column, read-only writes, and a taller top
================================================================

Two RTL changes at commits a5d63e1 and 6a4ea98, the partition taken to GDS
again from them, and one floorplan trial of the top at global route.

Allocator
---------

``+test=collision +short_fill`` lost a packet within credit on port 0
(overflow counter 1). Counting inside the design showed the cause. In the
cycles where port 0 asked and got no bank, the free lists of the even
columns were empty in every region but one bank, while the odd columns had
blocks::

    mon c=1905 turn=2 ask=0101 gnt=0100 qc=2,0,1,0 pr=1011101010101010

Port 0 had stored its long packets as two-beat blocks, granted on every
other cycle, so it always met the same turn parity and drained one column
pair ({0, 2}). With the primary and secondary columns of a port always in
one pair, port 0 then reached the other pair in only every other cycle,
and its one-beat packets needed a block in every cycle. The staging buffer
holds about 14 blocks in flight at that rate, so three missed grants lose
a packet.

The allocator now searches a third column, ``(p + 1 + turn) mod 4``, after
the other two, skipping the picks of port ``p+1`` (primary there) and port
``p+3`` (secondary there). Every port reaches both pairs in every cycle.

=========================  ==============  ==============
run                        before          after
=========================  ==============  ==============
collision +short_fill      fail, 1 lost    pass
workload out_gbps          1,561.7         1,561.7
one_vl in/out              1,600 / 1,600   1,600 / 1,600
other default runs         pass            pass
=========================  ==============  ==============

The top's synthesized cells went from 98,226 to 98,670. The search now
runs three levels deep. In the CI trial of commit 6a4ea98 the placed top
missed by 144.3 ps (120.6 in run r09). The worst path is still the read
crossbar's first station (two gates after an SRAM), but paths from the
allocator's ``turn`` to the link write queues now reach -127.5 ps through
19 gates, and the allocator's own outputs -119.6 ps. Globally routed, the
top missed by 513.9 ps, and hold by 0.1 ps.

A directed case written outside the repository (``few_banks``, not yet
merged into the bench) still loses packets on this RTL. It fills the
buffer to the quota limit so that 640 free blocks lie in banks 5, 7, 9, 11,
13 and 15, and then starts one-beat packets on all four ports in the same
cycle. Ports 1 and 3 lost 28 packets within credit, the first at cycle
6,497 (``port 3 VL 1: packet 3610 (oport 54, 1 blocks) skipped by the
requests``), while a burst of two-beat packets from the same state passed.
Four blocks a cycle from six banks leave little room for the write edges
that the hops offset and for the free lists, which refill through idle
link-read slots, so the third column alone does not cover it.

Read-only registers
-------------------

``+test=ro_writes`` failed on its first access (``write 0000 = 5a5a5a5a:
response ERROR, expected OKAY``). The AHB slave refused every write to the
top page and the port register block answered ERROR for writes outside the
writable groups. Both now complete OKAY and change nothing, as
``doc/interface.rst`` states. The run passes, and ``errors`` and ``quota``
still pass.

Partition
---------

The partition was laid out again from the new register block.

=========  =========  ==========  ========  ============  ==========
stage      WNS (ps)   TNS (ps)    hold WNS  area (um2)    utilization
=========  =========  ==========  ========  ============  ==========
ECO r09    -11.8      -571.0      +0.9      20,134        67.2%
ECO r10    -9.6       -362.3      -13.7     20,063        67%
=========  =========  ==========  ========  ============  ==========

Hold repair in the ECO stage left 89 endpoints, because 46 of them would
have taken setup slack that setup repair could not win back. They are
partition inputs from the top (``reg_wdata``, ``pf_rsp_desc``), whose
registers sit on leaves about 50 ps later than the mean arrival. The
sign-off command's slack check on this layout (``--only
slack,clocks,sdc``)::

    fail setup/func/SS: -0.007834 ns, pf_rsp_desc[16] to pf_rsp_desc_q[16]$_DFF_P_/D; 28 of 62950 endpoints miss
    fail hold/func/FF: -0.005832 ns, pf_rsp_desc[27] to pf_rsp_desc_q[27]$_DFF_P_/D; 28 of 62937 endpoints miss

Top floorplan trial
-------------------

The write channel grew from 40 to 60 um and the pin channels from 12 to
14 um (16 um made regions 0 and 1 overlap), on a die of 1,278.4 x 319.6 um.
It did not help. Global routing left an overflow of 30,079 against 24,197
on the present die, and the worst gcells are still the row just under the
macro row above partition 1 (x = 463 to 472 um, y = 180.7 um, horizontal,
capacity 21 and usage 34). The crossing nets crowd the lower edge of the
macro row wherever it is, so more channel height alone does not answer it.
The trial's settings were not kept.

=======================  ============  ============
figure                   die 1,198.5   die 1,278.4
=======================  ============  ============
placed WNS (ps)          -120.6        not read
CTS WNS (ps)             -182.9        -166.4
global route WNS (ps)    -519.0        -489.8
global route overflow    24,197        30,079
=======================  ============  ============

The CI trial at 6a4ea98 ran every step. Two failed and were mended at
b23a1e4 and after: the floorplan check did not follow a scan chain through
a ``CKINVDCx5p33`` that timing repair had put on it, and the flow gate met
hold misses that had no pending row (-13.7 ps in the partition, -0.1 ps
at the top). Mutants stayed at 23 of 30.

Not run in this record: the top's detailed route and a whole sign-off run
of either level.
