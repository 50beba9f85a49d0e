Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who worked concrete cases through it. A second review of the
specification found five further cases, and the Murphi models found five
more. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and what covers it. Bench runs are
named by their ``+test`` value as listed in ``doc/verification.rst``, and a
cover that does not exist yet is called missing.

=====  ==========================================  ========  ============================================  ============================================
case   failing case                                severity  fix                                           cover
=====  ==========================================  ========  ============================================  ============================================
R1     Back-to-back 5-beat packets on one VL       serious   Descriptor FIFO per VL filled at commit,      ``one_vl`` (both parts), ``out_gbps`` of
       start about 12 cycles apart, because the              prefetch of linked packets, pipelined head    ``workload``
       next head is found only at the end of the             requests, walker queue
       packet, so the port runs at 31%
R2     With prefetch inside the walker a 5-beat    serious   Prefetch moved out of the walker, which       ``one_vl`` (1-beat part), ``workload``
       packet needs four two-cycle trips (62%)               starts the next packet's first block in the
                                                             cycle after the last
R3     The allocator fixes a write's bank 6        serious   Every access decided ahead of its SRAM edge,  RTL assertions ``a_no_read_under_write`` and
       cycles ahead but a read is known 3 cycles             writes first: a write is decided 13 to 16     ``double_booking``, ``bufmgr.m``, run record
       ahead, so a quarter to a half of reads                edges ahead and a read 9 to 12, so a read     r05 (the buffer manager's line-rate bench,
       collide and slip                                      that meets a write waits a cycle. At gapless  not in the repository), ``workload``
                                                             line rate a write miss loses data, since the
                                                             write bus has no spare cycle, while a read
                                                             slip only delays the credit-controlled read
                                                             link. This reverses the plan, in which reads
                                                             came first and waited only for other reads
R4     A walker read and a free-list pop, or a     moderate  Free-list head, next and third in registers,  ``bufmgr.m``, ``collision`` (walker reads
       free push and a commit, meet on one link              refilled in idle read slots, walker reads     with linked packets, prefetch and refills on
       SRAM port in one cycle                                first, write queue with address compare       every bank)
R5     A commit writes a last block's next field   moderate  The walker stops at the packet length and     ``bufmgr.m``, ``one_vl`` (5-beat part)
       while the walker reads it, and blocks of              takes descriptors only from the partition,
       other packets are freed                               links read only by prefetch
R6     A reset of one domain leaves the receive    serious   Either reset clears both pointers, held at    ``resets`` from a random start, with each
       FIFO pointers apart, so old packets are               zero until both domains are out of reset,     receive and core reset in each cycle of a
       replayed with good CRCs                               the cut packet is counted                     start beat's crossing
R7     Core reset alone sets ABR to 0 while the    serious   No update on a VL until a good flow-control   ``credit.m``, ``resets``
       peer's FCTBS is 3,000, handing out credit             packet loads ABR, read-link credits reset
       the buffer cannot hold                                only with the crossbar
R8     Quota lowered below use wraps ``quota - in  serious   FCCL = ABR + min(max(quota - in use, 0),      ``credit.m``, ``quota``
       use`` to 4,052, and the peer gets 2,048               2048), never behind the last FCCL
       blocks of credit
R9     A transfer in the first cycle after         moderate  ``hresetn`` releases the slave directly, the  ``resets``
       ``hresetn`` (or a start beat just after               first transfer or beat accepted is specified
       ``rx_rst_n``) is lost
R10    32 VLs x 65 blocks exceed 2,048, so a       moderate  Quota sum limited and refused beyond it,      ``quota``, ``errors`` (the largest packet on
       4,096-byte MTU cannot be served on every              equal default serves a 2,048-byte MTU         VL 0 of every port and on VLs 1 to 7 spread
       VL                                                                                                  over the ports)
R11    At x = 380 um the buses need over 90% of    serious   Link SRAMs at the row centre, 25 um write     Cut table in ``doc/floorplan.rst`` (an
       the tracks                                            channel, a track budget per cut at 60%        estimate), the top's routes (run r13: 609
                                                                                                           router violations after the route stage,
                                                                                                           none after the ECO stage)
R12    South inputs miss hold at the top at FF by  serious   Input registers on an early receive branch,   The partition's sign-off hold at FF (run
       about 73 ps on 1,084 inputs                           remaining hold fixed inside the partition     r09), flat timing of the extracted chip at
                                                                                                           FF (run r13: the receive clocks' worst hold
                                                                                                           is +5.8 ps)
R13    A partition sized at 68% at synthesis       moderate  Sized from the placed area so that the        ``checks/floorplan_check.py``, routed
       lands at 74% to 85% after routing                     routed partition is 68% (core 253.2 x 95.31   utilization 67.2% (run r09)
                                                             um)
R14    The far trunk and partition tree reach 660  moderate  Top balanced to the partitions' registers     Partition clocks in sign-off (run r09),
       ps against 650, and balancing to the                  through the timing view, split derived again  ``checks/clocks.tcl`` on the extracted chip
       partition pins gives 280 ps of skew                   with 30 ps margin                             (run r13: 584.6 ps insertion at SS; chip
                                                                                                           skew 138.1 ps, over 120, a listed miss)
R15    The top's register list gives about 87,000  moderate  No separate bank input register, top counted  Cell counts in ``runs/runs.csv`` (r01
       cells against a 72,000 ceiling                        again at first synthesis                      onwards)
a      Free blocks left in few banks: a port       serious   QUOTA_LIMIT 1,664 keeps three banks of        ``few_banks`` and ``few_banks +long_bursts``
       whose allowed banks in a cycle are all                blocks unpromised, so free blocks always      (free blocks in six banks), ``odd_banks
       empty cannot stage, and loses packets that            span at least four banks. Writes land in the  +discard_flood`` (free blocks in banks 1, 3,
       were within credit                                    order they are decided, a port that takes a   13 and 15, in 8, 10, 13 and 15, and in 4, 6,
                                                             bank outside its region holds it while it     8 and 10, then bursts from all four ports),
                                                             has requests, and a walker whose read cannot  ``collision +short_fill``, ``quota``,
                                                             be placed leaves the link read port to the    ``workload``, RTL assertions that a refused
                                                             free lists' refills                           port leaves no usable bank unpopped and that
                                                                                                           a holder with a block ready is granted
b      A gap between a block's two beats lets      serious   A block is asked for only when both beats or  ``bufmgr.m``, RTL assertion
       another access take the bank edge in                  the end beat are in hand, and its beats       ``a_no_read_under_write``, the gap phase of
       between, and the second beat collides                 leave in consecutive cycles                   ``workload`` (an idle rx cycle between the
                                                                                                           beats of every block, grants flowing),
                                                                                                           ``collision``
c      A link restart leaves the old ABR and last  serious   ``rx_rst_n`` also invalidates ABR and the     ``credit.m``, ``resets``, ``fc_resync`` (VL
       FCCL. The new FCCL looks behind and is                last FCCL                                     restarted from ABR 1,000: no update until
       never sent (no credit), or the old ABR                                                              the first flow-control packet, then FCCL
       overstates the room (overrun)                                                                       equal to the quota)
d      Serial prefetch cannot keep up with short   serious   Sixteen interleaved chains and a 16-entry     ``one_vl`` (60 two-beat packets queued on
       packets on one VL                                     descriptor FIFO a VL, up to eight prefetch    one VL, then granted at once: 400 Gb/s on
                                                             reads in flight a port                        port 0, no bubble), ``collision``,
                                                                                                           ``bufmgr.m``
e      Moving quota from one VL to another while   serious   The quota check charges max(quota,            ``credit.m``, ``quota``, ``latency`` (VL 0
       the first still holds credit promises the             commitment)                                   lowered to 22 with 52 outstanding, VL 1
       same blocks twice                                                                                   raised to 82 refused, QUOTA_CHARGE stays
                                                                                                           1,664)
W      Design choice: the write lead grows with    none      Every write is decided before any read of     RTL assertions ``a_no_read_under_write`` and
       the hop count (13 to 16 edges) while                  its bank edge, so the allocator looks only    ``double_booking``, ``bufmgr.m``
       READ_LEAD is fixed, so writes of near and             at writes, and the scheduler places reads
       far ports are decided at different                    around them
       distances from their edge
F1     With reads first, the second beat of a      serious   READ_LEAD 14 (reads at edges 9 to 12). With   ``bufmgr.m``, RTL assertion
       two-beat write to a bank 4 hops away lands            writes first the case is gone, since a read   ``a_no_read_under_write``. The bench has no
       one edge after the beat 0 edge of a read              waits for any write on its edges. FREE_DELAY  run aimed at this timing
       decided a cycle later at 4 hops, so a read            is 4, where 1 would do
       meets a write (READ_LEAD 13)
F2     An invalid VL charged 0 lets software give  serious   In use alone counts in the commitment while   ``credit.m``, ``quota`` (quota moved off a
       its blocks still in use to another VL                 the VL is invalid                             VL after its link restart, one block over
       after a link restart                                                                                the limit refused)
F3     A discard enters the walker queue outside   moderate  Discards are counted apart from head          ``fc_resync`` (40 bad packets a port while
       the WALK_QUEUE count, so a grant in the               requests and walked apart from granted        24 requests wait for held grants),
       same cycle overflows the queue                        packets, ahead of them, in a queue of         ``odd_banks +discard_flood`` (discards
                                                             WALK_DISCARDS (8) places a walker, behind a   behind slow grants over 64-block packets),
                                                             32-entry discard queue a partition            ``collision``, RTL assertions on both
                                                                                                           counts. ``bufmgr.m`` still models the shared
                                                                                                           count
F4     Core reset alone with the links up: the     serious   Allowed only with every charge at most        ``credit.m``, ``resets`` (core reset alone
       peer keeps credit given under quotas above            QUOTA_DEFAULT, and no quota write until the   at full credit, resets together, no update
       the default, and the new defaults promise             VLs are valid, otherwise the link layer       or accepted beat before the ports leave
       the same blocks again                                 restarts the links with the core. The ports   reset)
                                                             stay in reset until the free lists are
                                                             built, so no beat is taken and no credit
                                                             given before a block can be
F5     With writes first, a packet whose first     serious   The specification requires the first read of  ``bufmgr.m`` (fails with no wait),
       read is decided soon after its last grant             a packet to follow its last grant by at       ``latency`` (immediate grants on an idle
       reads a bank 4 hops away before its own               least 7 cycles (``2 * MAX_HOPS - 1``). The    block, every beat compared). No RTL
       write lands                                           path through commit, request, crossbar grant  assertion
                                                             and walker queue is expected to be longer,
                                                             and has not been counted
=====  ==========================================  ========  ============================================  ============================================

Row R3 was changed after the first full-rate runs of the buffer manager. The
plan's failing case still holds for the plan. Its fix (reads first) left
820 to 988 stall cycles from staging overflow in each run of 20,000 cycles
of gapless traffic on four ports, and 51 to 112 once the allocator searched
a second column. With writes first the same bench showed no allocator miss
and no staging overflow (run record r05).

Figures corrected in review:

* The data SRAMs have 5,088 data inputs and the link SRAMs 2,304. The -60 ps
  offset at SS is about -30 ps at FF, which still clears the 28 ps needed.
* The sign-off command holds registers on port paths within 30 ps of the mean,
  tighter than the 60 ps partition skew, so port registers sit on balanced
  leaves.
* The partition's cell ceiling of 124,000 is above the roughly 110,000 that one
  sign-off level can run on this machine. A partition that synthesizes above
  110,000 cells takes a lower ``DATA_VLS``.
