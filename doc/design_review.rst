Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who worked concrete cases through it. A second review of the
specification found five further cases, and the two Murphi models found four
more. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the test or run that covers it.
Bench runs are named as in the test plan (``doc/verification.rst``).

=====  ==========================================  ========  ==========================================  ============================================
case   failing case                                severity  fix                                         cover
=====  ==========================================  ========  ==========================================  ============================================
R1     Back-to-back 5-beat packets on one VL       serious   Descriptor FIFO per VL filled at commit,    ``test=one_vl_5beat``, ``test=one_vl_1beat``
       start about 12 cycles apart, because the              prefetch of linked packets, pipelined       ``out_gbps`` in ``test=workload``
       next head is found only at the end of the             head requests, walker queue
       packet, so the port runs at 31%
R2     With prefetch inside the walker a 5-beat    serious   Prefetch moved out of the walker, which     ``test=one_vl_1beat``, ``test=workload``
       packet needs four two-cycle trips (62%)               starts the next packet's first block in
                                                             the cycle after the last
R3     The allocator fixes a write's bank 6        serious   Every access decided ahead of its SRAM      RTL assertion that no read meets a write,
       cycles ahead but a read is known 3 cycles             edge, reads placed first and then the       ``bufmgr.m``, ``out_gbps`` in
       ahead, so a quarter to a half of reads                allocator in the same cycle                 ``test=workload``
       collide and slip
R4     A walker read and a free-list pop, or a     moderate  Free-list head and next in registers,       ``bufmgr.m``, ``test=collision``
       free push and a commit, meet on one link              refilled in idle read slots, walker reads
       SRAM port in one cycle                                first, write queue with address compare
R5     A commit writes a last block's next field   moderate  The walker stops at the packet length and   ``bufmgr.m``, ``test=one_vl_5beat``
       while the walker reads it, and blocks of              takes descriptors only from the
       other packets are freed                               partition, links read only by prefetch
R6     A reset of one domain leaves the receive    serious   Either reset clears both pointers, held     ``test=resets``, ``test=reset_random``
       FIFO pointers apart, so old packets are               at zero until both domains are out of
       replayed with good CRCs                               reset, the cut packet is counted
R7     Core reset alone sets ABR to 0 while the    serious   No update on a VL until a good              ``credit.m``, ``test=resets``
       peer's FCTBS is 3,000, handing out credit             flow-control packet loads ABR, read-link
       the buffer cannot hold                                credits reset only with the crossbar
R8     Quota lowered below use wraps               serious   FCCL = ABR + min(max(quota - in use, 0),    ``credit.m``, ``test=quota``
       ``quota - in use`` to 4,052, and the peer             2048), never behind the last FCCL
       gets 2,048 blocks of credit
R9     A transfer in the first cycle after         moderate  ``hresetn`` releases the slave directly,    ``test=resets``
       ``hresetn`` (or a start beat just after               the first transfer or beat accepted is
       ``rx_rst_n``) is lost                                 specified
R10    32 VLs x 65 blocks exceed 2,048, so a       moderate  Quota sum limited and refused beyond it,    ``test=quota``, ``test=largest``
       4,096-byte MTU cannot be served on every              equal default serves a 2,048-byte MTU
       VL
R11    At x = 380 um the buses need over 90% of    serious   Link SRAMs at the row centre, 25 um write   Global route of the top without overflow,
       the tracks                                            channel, a track budget per cut at 60%      cut table in ``doc/floorplan.rst``
R12    South inputs miss hold at the top at FF     serious   Input registers on an early receive         Top sign-off hold at FF, hold-buffer share
       by about 73 ps on 1,084 inputs                        branch, remaining hold fixed inside the     script at both levels
                                                             partition
R13    A partition sized at 68% at synthesis       moderate  Sized so that the routed partition is 68%   Utilization script on the routed partition
       lands at 74% to 85% after routing                     (225 x 65 um)
R14    The far trunk and partition tree reach      moderate  Top balanced to the partitions' registers   Insertion and skew scripts on the routed
       660 ps against 650, and balancing to                  through the timing view, split derived      hierarchy
       the partition pins gives 280 ps of skew               again with 30 ps margin
R15    The top's register list gives about         moderate  No separate bank input register, top        Cell count at first synthesis, in the run
       87,000 cells against a 72,000 ceiling                 counted again at first synthesis            table
a      Free blocks left in few banks: a port       serious   QUOTA_LIMIT 1,664 keeps three banks of      ``test=quota`` (quota at the limit),
       whose allowed banks in a cycle are all                blocks unpromised, so free blocks always    ``test=workload``
       empty cannot stage, and loses packets                 span at least four banks
       that were within credit
b      A gap between a block's two beats lets      serious   A block is asked for only when both         ``bufmgr.m``, ``test=collision``
       another access take the bank edge in                  beats or the end beat are in hand, and
       between, and the second beat collides                 its beats leave in consecutive cycles
c      A link restart leaves the old ABR and       serious   ``rx_rst_n`` also invalidates ABR and the   ``credit.m``, ``test=resets``
       last FCCL. The new FCCL looks behind and              last FCCL
       is never sent (no credit), or the old
       ABR overstates the room (overrun)
d      Serial prefetch cannot keep up with short   serious   Eight interleaved chains and an 8-entry     ``test=one_vl_1beat``, ``bufmgr.m``
       packets on one VL                                     descriptor FIFO, up to eight prefetch
                                                             reads in flight
e      Moving quota from one VL to another         serious   The quota check charges max(quota,          ``credit.m``, ``test=quota_moves``
       while the first still holds credit                    commitment)
       promises the same blocks twice
W      Design choice: the write lead grows with    none      Reads are decided no later than any write   RTL assertion that no read meets a write,
       the hop count (5 to 8 edges) while                    to the same bank and edge, so the           ``bufmgr.m``
       READ_LEAD is fixed, so a write from a                 allocator sees every read before it
       near port is decided up to three cycles               places a write
       later than one from a far port
F1     The second beat of a two-beat write to a    serious   READ_LEAD 14 (reads at edges 9 to 12),      ``bufmgr.m`` (fails at the scaled
       bank 4 hops away lands one edge after the             so a read is decided no later than the      READ_LEAD), RTL assertion,
       beat 0 edge of a read decided a cycle                 second beat of any write. FREE_DELAY        ``test=collision``
       later at 4 hops, so a read meets a write              stays 7, since the edge reservation
       (READ_LEAD 13)                                        keeps the next write off the read's edge
F2     An invalid VL charged 0 lets software       serious   In use counts in the commitment while the   ``credit.m``, ``test=quota_moves``
       give its blocks still in use to another               VL is invalid
       VL after a link restart
F3     A discard enters the walker queue outside   moderate  A discard takes a walker queue place like   ``bufmgr.m``, ``test=collision``
       the WALK_QUEUE count, so a grant in the               a head request
       same cycle overflows the queue
F4     Core reset alone with the links up: the     serious   Allowed only with every charge at most      ``credit.m``, ``test=resets``
       peer keeps credit given under quotas                  QUOTA_DEFAULT, and no quota write until
       above the default, and the new defaults               the VLs are valid, otherwise the link
       promise the same blocks again                         layer restarts the links with the core
=====  ==========================================  ========  ==========================================  ============================================

Figures corrected in review:

* The data SRAMs have 5,088 data inputs and the link SRAMs 2,304. The -60 ps
  offset at SS is about -30 ps at FF, which still clears the 28 ps needed.
* The sign-off command holds registers on port paths within 30 ps of the mean,
  tighter than the 60 ps partition skew, so port registers sit on balanced
  leaves.
* The partition's cell ceiling of 124,000 is above the roughly 110,000 that one
  sign-off level can run on this machine. A partition that synthesizes above
  110,000 cells takes a lower ``DATA_VLS``.
