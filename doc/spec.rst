Laugharne-IBUF specification
============================

Laugharne-IBUF is the ingress buffer of four InfiniBand NDR ports. Each port's
link layer delivers 256-bit beats on its own receive clock. We check every
packet, store it in a shared buffer of 2,048 blocks of 64 bytes, keep one
queue and one credit count per data VL, and hand packets to the switch
crossbar on a credit link when the crossbar grants them. Everything past the
receive front ends runs on ``core_clk`` at 1.5625 GHz (640 ps) in ASAP7.

The design has two levels. ``ibuf_port`` is one hardened partition, placed four
times as ``u_port0`` to ``u_port3``. ``ibuf_top`` holds the 64 SRAMs, the
buffer manager, the bank crossbars and the AHB-Lite slave. The sizing constant
``DATA_VLS`` (2 to 8, built with 8) sits in ``ibuf_pkg`` and no instance
overrides it. The constants named below in capitals are in ``ibuf_pkg``.

Packet formats
--------------

Bytes are numbered in wire order. Byte ``i`` of a beat is ``data[8i+7:8i]``,
and a packet's first byte is byte 0 of its start beat. Multi-byte fields are
big-endian, as on the wire, except the CRC fields described below.

Local route header (LRH), bytes 0 to 7 of every data packet:

======  =========================================================
byte    content
======  =========================================================
0       VL in bits 7:4, LVer in bits 3:0
1       SL in bits 7:4, reserved 3:2, LNH in bits 1:0
2, 3    DLID
4, 5    reserved in bits 15:11, PktLen (4-byte words) in bits 10:0
6, 7    SLID
======  =========================================================

LVer, SL, DLID, SLID and the reserved bits are not checked.

A data packet has ``4*PktLen + 2`` bytes: PktLen counts from the LRH to the
end of the ICRC (or of the payload when there is no ICRC), and the 2-byte VCRC
follows. LNH 2 (IBA local) puts a BTH at byte 8, LNH 3 (IBA global) a 40-byte
GRH at byte 8 and the BTH at byte 48. Both carry a 4-byte ICRC in front of the
VCRC. LNH 0 and 1 (raw) carry no ICRC.

CRCs:

* ICRC is CRC-32 with the IEEE 802.3 polynomial, reflected, initial value
  all ones and final complement (the same function as the Ethernet FCS and
  ``zlib.crc32``). It covers byte 0 to the byte before the ICRC, with these
  bits set to one first: LRH byte 0 bits 7:4 (VL), BTH byte 4 (resv8a), and
  for LNH 3 the GRH's TClass, FlowLabel and HopLmt (GRH byte 0 bits 3:0,
  bytes 1 to 3, byte 7). The ICRC field holds the 32-bit value least
  significant byte first.
* VCRC is CRC-16 with polynomial 0x100B, reflected, initial value all ones and
  final complement. It covers byte 0 to the byte before the VCRC, unmasked and
  including the ICRC. The field holds the value least significant byte first.
* A flow-control packet is 6 bytes on one beat (start, end and flow set, end
  offset 5). Byte 0: Op in bits 7:4, FCTBS[11:8] in bits 3:0. Byte 1:
  FCTBS[7:0]. Byte 2: VL in bits 7:4, FCCL[11:8] in bits 3:0. Byte 3:
  FCCL[7:0]. Bytes 4 and 5: LPCRC, the VCRC function over bytes 0 to 3. Op 0
  (normal) and 1 (initialization) are accepted, and the FCCL field is not used.

Check bits use a SEC-DED (72,64) Hsiao code on each 64-bit lane. Data bit
``i`` of a lane has the H-matrix column ``col[i]``: the 56 eight-bit values
of weight three in ascending order, then the first eight values of weight
five in ascending order. Check bit ``j`` is the XOR of the data bits whose
column has bit ``j`` set. Lane ``k`` is ``data[64k+63:64k]`` and its check
byte is bits ``8k+7:8k`` of the beat's 32 check bits.

Receive path
------------

Each port's beats are registered at the south pins on ``rx_clk`` and written
into a 16-entry asynchronous FIFO with Gray-coded pointers. The FIFO's core
side reads one beat in every cycle that one is there, and never stalls.

Packet pipeline, per port on ``core_clk``:

1. Parse the start beat: VL, LNH, PktLen, or the flow-control fields.
2. Check ICRC and VCRC (LPCRC for a flow-control packet) over 256-bit beats,
   with the end beat cut at 2-byte granularity. The check may take as many
   pipeline stages as the XOR depth needs.
3. Count bytes. A length error is a count that differs from ``4*PktLen+2``,
   or one above MAX_PKT_BYTES (4,224). Storage stops at 66 blocks.
4. Add the 32 check bits.
5. Stage each block (two beats, the packet's last block one or two) and ask
   the buffer manager for a bank. A block is asked for only once both beats
   or the end beat are in hand, and its beats then leave in consecutive
   cycles.
6. At the end beat, commit the packet to its VL queue or discard it.

Packet outcomes (each outcome adds one to its counter):

============  ===============================================================
outcome       condition and action
============  ===============================================================
good          CRCs and length correct; committed to its VL
crc error     ICRC or VCRC wrong; discarded, blocks freed
length error  length wrong or over the maximum; discarded, blocks freed
VL drop       VL 15 or VL at or above DATA_VLS; never stored
cut           the packet was open when a reset hit the FIFO, or a start beat
              arrived before its end beat; discarded, blocks freed
overflow      a block could not be staged (STAGE_BLOCKS, 16, full); rest of the
              packet dropped, discarded, blocks freed
fc good       flow-control packet with good LPCRC and VL below DATA_VLS
fc bad        any other flow-control beat
============  ===============================================================

A packet that meets several conditions takes the first of VL drop, cut,
length error, crc error and overflow.

Beats outside a packet (no start beat since the last end beat) are dropped
without a count. Every packet starts a new block, so a block holds two beats
and the second beat of a packet's last block may be unused.

Per-VL state
------------

For each data VL the partition keeps:

* ABR, blocks received modulo 4096. It is loaded from FCTBS by every good
  flow-control packet and grows by a packet's blocks (``ceil(bytes/64)``) at
  the end beat of every data packet on that VL, good or not. A cut packet adds
  the blocks received before the cut.
* In use, the blocks that the VL holds. It grows with ABR at the end beat by
  the blocks actually allocated to the packet, and falls by one for every
  freed block.
* The quota (register) and the last FCCL sent.
* FCCL = (ABR + min(max(quota - in use, 0), 2048)) mod 4096.
* An update is sent on ``link_credit_*`` when the VL is valid and either no
  FCCL was sent since it became valid, or ``(FCCL - last) mod 4096`` lies in
  1 to 2047. After ``core_rst_n`` or ``rx_rst_n`` a VL is invalid, and sends
  nothing, until a good flow-control packet loads its ABR. One update leaves
  per cycle, the VLs taken in rotation.

Queues:

* A descriptor is {first block, bytes, output port}. Committed packets of a
  VL form one queue in commit order. The oldest DESC_SLOTS (16) packets that
  are not yet requested sit in the VL's descriptor FIFO in the partition.
* A packet committed while the FIFO is full, or while earlier packets of the
  VL are still linked, is linked: its descriptor is written by a chain write
  into the link entry of the first block of the packet sixteen places ahead
  of it in the queue. So the VL forms sixteen interleaved chains, and the
  prefetch reads in flight are limited by PF_CREDITS (8) a port.
* When packet ``n`` leaves the FIFO (its head request is sent) and linked
  packets remain, the prefetch engine reads the link entry of packet ``n``'s
  first block, and the descriptor of packet ``n+16`` fills the slot that ``n``
  left.
* Sent requests wait in order per VL for their grant. A grant takes the VL's
  oldest requested packet, and its descriptor goes to the port's walker.

VL arbitration selects the next head request among VLs that have a
descriptor in the FIFO, following the InfiniBand VLArbitrationTable:

* Two tables of 64 entries each, high and low. An entry holds a VL and a
  weight in 64-byte units. Entries of weight 0 or for a VL at or above
  DATA_VLS are skipped.
* Each table keeps its current entry and the weight left in it. A table
  serves its current entry's VL while the VL has a descriptor and weight is
  left; the packet's blocks are taken off the weight, down to zero, and at
  zero the table moves to the next entry and loads its weight. An entry whose
  VL has no descriptor is passed over in the same cycle.
* The high table is served when it has a VL to serve and the high-priority
  blocks sent since a low-priority packet was last served (or passed up for
  lack of a candidate) are zero or under ``64 * limit``. Limit 255 means no
  limit, and limit 0 lets one high-priority packet go before the low table
  gets its opportunity. Otherwise the low table is served, and the count
  restarts.
* One head request leaves per cycle at most. A port has at most WALK_QUEUE
  (24) packets that are requested and not yet taken by its walker.

Buffer manager (top)
--------------------

Block number ``{bank[3:0], index[6:0]}``; its two beats are words
``{index, 0}`` and ``{index, 1}`` of the bank. The strip has four regions,
region ``r`` above partition ``r`` with banks ``4r`` to ``4r+3``. The hop
count between bank ``b`` and port ``p`` is ``|b/4 - p| + 1``.

Schedule. Decisions are made at the strip centre; call ``d`` the clock edge
that registers a decision.

* Write. The allocator gives port ``p`` bank ``b`` at ``d``. The block number
  reaches the partition input register at ``d+2``. The partition holds the
  block for LAUNCH_DELAY (8) cycles, so beat 0 leaves its output register at
  ``d+3+LAUNCH_DELAY`` and beat 1 one cycle later. The write crossbar has one
  station in each region on each port's bus, so beat 0 is written at SRAM
  edge ``d + WRITE_BASE + hops(b,p)`` (13 to 16, with WRITE_BASE 12).
* Read. A walker's read of a beat for port ``q`` from bank ``b``, decided at
  ``d``, is at SRAM edge ``d + READ_LEAD - 1 - hops(b,q)`` (9 to 12), and the
  beat is on ``xbar{q}_*`` after edge ``d + READ_LEAD`` (14). Read commands
  leave the centre READ_CMD (3) edges ahead of the SRAM edge.
* Order. Beat 0 of a write lands 13 to 16 edges after its decision and beat 1
  one edge later, while the beats of a read land 9 to 13 edges after its
  decision. Writes are therefore decided first. In each cycle the allocator
  gives each port that needs a block a bank that has a free block and in
  which no write lands on or after the new write's first edge, so the writes
  of a bank land in the order in which they are decided. It never looks at
  reads, since none is placed that far ahead. The scheduler then places the
  walkers' reads on edges that hold no access. A read waits for a write or
  for another read and tries again in the next cycle, and two walkers on one
  bank and edge are resolved by rotating priority. Note that beat 1 of a read from a bank
  one hop away lands at ``d + 13``, where a write of the region's own port
  granted in the same cycle can land, so that read also waits while the
  port may take the bank in this cycle. A read that slips only delays the
  beats on the port's read link, because the framing and the free follow
  the cycle in which the read is placed.
* A packet's first read must be decided at least ``2 * MAX_HOPS - 1`` (7)
  cycles after the grant of its last block, so that no read of a bank four
  hops away lands before the block's own write.
* Allocation. In cycle ``c`` the primary column of port ``p`` is
  ``(p + c) mod 4``. Its secondary column is ``(p + 2 + c) mod 4`` (the
  primary column of port ``p+2``), its third column is ``(p + 1 + c) mod 4``
  (the primary column of port ``p+1``) and its fourth column is
  ``(p + 3 + c) mod 4`` (the primary column of port ``p+3``). Port ``p``
  takes the first usable bank ``4r + column`` of its primary column,
  searching regions from its own region ``r = p`` outwards (``p``, ``p+1``,
  ``p+2``, ``p+3`` modulo 4). Only when no bank of that column is usable
  does it search its secondary column in the same order, then its third and
  then its fourth. In each later column it skips every bank that a port
  searching that column at an earlier rank picks: in the secondary column
  the primary pick of port ``p+2``, in the third the primary pick of port
  ``p+1`` and the secondary pick of port ``p+3``, and in the fourth the
  primary pick of port ``p+3``, the secondary pick of port ``p+1`` and the
  third pick of port ``p+2``. The primary columns are disjoint, so each bank
  is popped at most once a cycle.
* Held banks. A port that takes a bank outside its own region holds it for
  as long as it has a request queued, and through the cycle that it skips
  after a two-beat grant. No other port may take a held bank. While the held
  bank has a free block ready, the holder takes that bank and no other, and
  the other ports search as if the holder were not there. Banks of a port's
  own region are never held, so that a port that writes its own region still
  moves over its four columns and leaves edges there for reads.
* Every port reaches every bank in every cycle, and a port that asks is
  refused only when each bank that it could use is popped by another port in
  the same cycle, is held, or is skipped for a port that a next-block write
  holds back. With four ports at line rate and the free blocks in exactly four
  banks, every write edge of every free bank must be used. A refusal is then
  never made up while the bursts last, and the 16 staging blocks of a
  partition, which also hold the granted blocks through the launch delay,
  leave room for very few. The rules above keep every port granted:

  - A holder's last write is the latest in its bank, and no other port
    writes there, so its next edge is free and it is granted whenever its bank
    has a block ready.
  - A write to a bank of the port's own region lands at the first write edge
    of the cycle (13), so in the next cycle it closes that bank to no port. A
    port that writes a bank outside its own region while more requests wait
    holds that bank. So every bank that is neither held nor left by a far
    port in the last three cycles is usable by every port.
  - QUOTA_LIMIT keeps at least four banks with free blocks while any block
    sent within credit waits. The ports that hold none therefore find at
    least as many such banks as there are of them, every one usable by each,
    and the search, which refuses a port only when every bank that it could
    use is popped by another, gives each of them one.

  The exceptions are a far port's last write before a pause in its requests,
  which closes that bank to nearer ports for up to three cycles, a held bank
  whose free list has no entry ready, and two ports whose next-block writes
  meet in one bank.
* A port is not granted in the cycle after a two-beat grant, because the
  partition sends that block's beat 1 then. Only one next-block write may
  enter a bank's link write queue per cycle, so of the ports whose previous
  blocks share a bank, only the first in rotating order may take a block
  that continues a packet.
* A block is freed in the cycle that the scheduler decides the read of its
  last beat, and that read lands at most 13 edges later. The block returns
  to its free list FREE_DELAY (4) cycles after the free, is granted again
  one cycle after that at the earliest, and its next write lands at least
  13 edges after that grant, so the write always follows the read. One
  cycle of FREE_DELAY would be enough, and 4 keeps the free-list paths
  within the clock period.

Free lists. Each bank's free list chains through the free-link field of the
link entries, with the newest block at the head. Up to three of its first
entries are held in registers, with a flag that marks the end of the list.
A pop takes the head and needs the next entry known (a block or the end of
the list), or the head's own link returning in that cycle, which then
becomes the new head. A refill reads the link of the last held entry
through an idle link-read slot, and a link that returns is read again in
the same cycle, its address taken straight from the macro output. So a
bank gives one block a cycle for as long as its read port has an idle slot
in every cycle. A link that returns while all three entries are held is
dropped and read again later.

Up to two pushes a cycle are chained onto the head in port order. A push's
free link depends on the pop of the same cycle, so it is held for one cycle
in a register before it joins the bank's write queue. A refill never reads
the link of a block pushed in the previous cycle, because such a block
either lies ahead of the last held entry or ends the list. After
``core_rst_n`` the lists are rebuilt in 128 cycles of link writes, during
which no block is allocated.

Link SRAMs. One per bank, entry ``i`` for block ``{b, i}``. Layout:

=======  ===============================================
bits     field
=======  ===============================================
10:0     next block of the packet
21:11    next block of the free list
32:22    chained packet: first block
45:33    chained packet: bytes
51:46    chained packet: output port
55:52    chained packet: VL
56       free list ends here, written with bits 21:11
63:57    zero
=======  ===============================================

The last block of a free list has a free link that points at itself, and
bit 56 marks it as well, so that a refill needs no compare behind the
macro. Each field is written alone under the macro's bit mask. Read-port
priority: walkers first (rotating among walkers), then prefetch reads, then
free-list refills. A walker takes the port only while the edges of its bank
reads hold no access already placed, so that a walker whose read waits for
writes leaves the port to the refills of a bank that is written in every
cycle. Each link SRAM has a write queue of six entries, and a
read compares its address against the queue and takes the newest queued
value of the field. A block is pushed again only long after its free link
has left the queue, so at most one queued free link matches a read. A
prefetch read that arrives in the same cycle as a chain write to the same
entry sees the write. The queue takes one next-block write and up to two
free links a cycle and writes one entry a cycle to the macro. A push is
accepted only while the queue keeps one entry free for the next cycle's
next-block write, so a next-block write never waits and the allocator does
not check the queue. A refused push waits in its walker.

Walkers. One per port. A walker keeps a queue of WALK_QUEUE (24) granted
packets and a separate queue of WALK_DISCARDS (8) discards. For each block
it places the read of one or two beats, needs one read-link credit for a
granted packet's block, and follows the next-block field through the link
read loop: the walker's next-pointer register addresses the link SRAM and
the read data returns through at most five gates of bank select into the
same register at the next edge, so a walker moves to the next block of a
packet every two cycles. It stops at the packet's length, frees each block
after deciding its last beat's read, and starts the next packet's first
block in the cycle after the previous packet's last block.

A discard has a walk of its own, which follows the next-block fields in the
same way and frees each block with no bank read and no credit. The two walks
share the walker's read request, the link read data and the free pushes.
The discard walk goes first, and the granted walk places nothing while a
discard is queued or walked. A granted walk can wait without bound for
read-link credit, and the receive side cannot wait, so a discard never
queues behind a granted packet.

Discard queues. Bad packets can arrive at the full line rate, and we size
the discard path for that case. A discard of ``k`` blocks takes at least
``2k - 1`` beats on the link, one beat a cycle, so at most one discard ends
per cycle. The discard walk frees its ``k`` blocks in ``2k - 1`` cycles and
starts the next discard in the following cycle. It keeps pace with the link
exactly, so a backlog does not shrink while bad packets keep coming. The
backlog in the partition's discard queue has three sources:

* Grants. The partition sends one descriptor a cycle to its walker, and a
  grant goes before a discard. The arbiter requests nothing while a discard
  waits, so at most WALK_QUEUE (24) grants pass a waiting discard.
* The walker's places. Discards are counted apart from head requests, so
  requests waiting for grants never hold a discard back. A place is free
  again seven cycles after its descriptor is sent (the partition's output
  register, the transit register, the walker queue, the take register, the
  transit register back, the partition's input register and its count), so
  eight places keep one discard a cycle moving.
* Lost cycles. A cycle in which the discard walk loses the link read port to
  another walker, or stops for a refused push, is not made up while the bad
  packets continue.

The partition's discard queue has 32 entries, which covers the discard being
sent, the 24 grants and seven lost cycles. A line-rate flood that loses more
than seven cycles in one busy period would still overflow it, since such a
flood is bounded only by the port's credit.

Bank crossbars (top)
--------------------

Write crossbar: each port's bus (valid, block, beat, 256 data bits, 32 check
bits) runs east and west along the write channel with one station a region.
The station in a bank's region feeds the bank's SRAMs through a select, with
no separate bank input register. Read crossbar: each port has a read chain of
one station a region, gathering its beats towards its north output registers.
Each bank drives the chain of the port that its read command names.

Read links and requests
-----------------------

The read link sends a packet's beats in order, with start, end, and end
offset (index of the last valid byte in the end beat). Bits 287:256 of
``xbar{p}_data`` are the check bits. The link is counted in blocks: a credit
counter starts at XBAR_CREDITS (32) after ``core_rst_n``, loses one at the
first beat of each block and gains one for each ``xbar{p}_credit`` pulse.

Head requests name the VL, output port and blocks of one packet. Grants
(``xbar{p}_grant_valid``, ``_grant_vl``) take the oldest requested packet of
that VL. The crossbar grants only requested packets.

Latencies
---------

``credit_cycles`` is counted from the decision of the read of a block's last
beat, which lies exactly READ_LEAD (14) cycles before that beat leaves on
``xbar{p}_*``, to the cycle in which ``link{p}_credit_*`` carries the FCCL
that includes the freed block. With no other update waiting it is 6: the
centre register, one in transit, the partition input, FCCL, VL select and
the south output register.

The streaming latency is counted from ``xbar{p}_grant_valid`` at the pins to
the packet's first beat on ``xbar{p}_valid``. Its beats then leave back to
back, one a cycle, while the read-link credit lasts and no read has to
wait for its bank edge.

Resets
------

All resets are asserted low. Flops use synchronous reset behind one reset
synchronizer per domain (two flops with asynchronous clear), which also
releases each reset cleanly. Minimum lengths:

=================  =========  ====================================================
reset              minimum    what it clears
=================  =========  ====================================================
``core_rst_n``     16 cycles  core logic of all ports and the top, free lists
                   of core    (rebuilt in 128 cycles, with the ports held in
                   and rx     reset), queues, credit state, read-link credits,
                              both receive FIFO pointers
``rx_rst_n{p}``    16 cycles  port p's receive capture, both FIFO pointers,
                   of core    port p's ABR and last FCCL (the VLs turn invalid)
                   and rx
``hresetn``        2 cycles   the AHB slave's ``hclk`` logic
                   of hclk
=================  =========  ====================================================

* Either of ``rx_rst_n{p}`` and ``core_rst_n`` clears both pointers of port
  p's FIFO. Each reset is carried into the other domain by a reset
  synchronizer, and both sides hold their pointers at zero until both are out
  of reset. Beats are dropped until the next start beat, and a packet cut by
  a reset is discarded and counted.
* ``rx_rst_n{p}`` alone also turns port p's VLs invalid (the case of a
  link restart, where the peer restarts its block count at link
  initialization).
* The ports stay in reset while the free lists are rebuilt. They leave it on
  the 133rd ``core_clk`` edge after ``core_rst_n`` rises, or the 134th when
  it rises within a setup time of an edge. The AHB slave's core side leaves
  reset two edges later, with the ports' own core logic.
* A beat of port p on the seventh ``rx_clk{p}`` edge after ``rx_rst_n{p}``
  is high and the ports have left reset, or later, is accepted. A start beat
  before the sixth such edge is dropped with its packet and no count, so a
  link that sends before the ports leave reset loses those packets. No
  flow-control update is sent before the first good flow-control packet
  accepted after that point.
* ``core_rst_n`` must be asserted together with the crossbar's own reset,
  since the read-link credit counter returns to XBAR_CREDITS.
* While ``core_rst_n`` is low, grants and credit returns are ignored.
* AHB transfers complete with an ERROR response from the fall of
  ``core_rst_n`` until the slave's core side has left reset and that has
  crossed to ``hclk``. A transfer accepted on the fourth ``hclk`` edge after
  the slave's core side has left reset, or later, is served.
* ``hresetn`` resets only the slave's ``hclk`` logic, released directly (AMBA
  makes its deassertion synchronous to ``hclk``). A transfer in the first
  cycle after ``hresetn`` rises is accepted, with wait states if a crossing
  is still settling.

Registers
---------

AHB-Lite, 32-bit word accesses only (``ahb_size`` 2, address bits 1:0 zero),
single transfers or bursts treated as singles. Other sizes, unmapped
addresses, a refused quota write, and any access while the core is in reset
(see Resets) complete with a two-cycle ERROR response. Top registers at
0x0000; port p's at ``0x1000 * (p + 1)``.

A transfer that ``core_rst_n`` meets completes with its own answer when that
answer crosses to ``hclk`` ahead of the reset, and with ERROR otherwise. The
answer is ahead when the slave's core side had it two ``hclk`` cycles or more
before ``core_rst_n`` fell, and never when it had it only after the first
``core_clk`` edge after the fall. In between either outcome can occur. Its
own answer is OKAY with the register's content for a read, OKAY for a write
(which the reset then undoes) and ERROR for a refused quota write, so an OKAY
read never returns another register's content.

======  ======  ==============  ==================================================
offset  access  name            content
======  ======  ==============  ==================================================
0x000   RO      ID              0x1BF0_0100
0x004   RO      CONFIG          DATA_VLS in bits 3:0, banks 15:8, blocks/16 31:16
0x008   RO      FREE_BLOCKS     free blocks in all banks, bits 11:0
0x00C   RO      QUOTA_CHARGE    sum over ports of the charged quota, bits 11:0
======  ======  ==============  ==================================================

Port registers (offset in the port's page):

==============  ======  ============  =============================================
offset          access  name          content
==============  ======  ============  =============================================
0x000 + 4i      RW      VLARB_HIGH i  VL 3:0, weight 15:8; reset 0
0x100 + 4i      RW      VLARB_LOW i   VL 3:0, weight 15:8; reset entry i < DATA_VLS
                                      is VL i with weight 64, others 0
0x200 + 4v      RW      QUOTA v       bits 11:0; reset QUOTA_DEFAULT (52)
0x240           RW      HIGH_LIMIT    bits 7:0; reset 0
0x280 + 4v      RO      CREDIT v      valid 31, ABR 27:16, last FCCL 11:0
0x2C0 + 4v      RO      IN_USE v      bits 11:0
0x300 to 0x31C  RO      counters      good, crc error, length error, VL drop,
                                      cut, overflow, fc good, fc bad (32 bits,
                                      wrap, cleared by core_rst_n)
==============  ======  ============  =============================================

Quota writes. A VL's charge is the larger of its quota and its commitment
``in use + ((last FCCL - ABR) mod 4096)`` (in use alone while invalid). A
quota write is refused when the sum of all charges of all ports, with the
new quota in place of the old, would exceed QUOTA_LIMIT (1,664). A lower
quota is always accepted. QUOTA_LIMIT keeps three banks' worth of blocks
unpromised, so that free blocks always lie in at least four banks and each
port can find a bank.

Clocks, modes and scan
----------------------

``core_clk`` 640 ps; ``rx_clk0`` to ``rx_clk3`` 639.93 ps, asynchronous,
driving only each partition's receive front end; ``hclk`` 3.2 ns,
asynchronous; ``scan_clk`` 10 ns in mode ``shift``. Each level muxes its own
clocks to ``scan_clk`` behind a clock-mux wrapper selected by ``scan_mode``.
Scan ports stand in the RTL with outputs tied low, and the flow stitches
eight chains a partition (``scan_in[8p+7:8p]``) and eight at the top
(``scan_in[39:32]``).
