r01: first synthesis at full size
=================================

Both levels were synthesized at 640 ps with ``DATA_VLS`` 8, from the RTL of
commit c439a87, before any timing work.

=========  =======  =========  =========  ====================
level      cells    registers  area um2   estimate
=========  =======  =========  =========  ====================
ibuf_port   88,848     22,049     13,023  worst slack -563 ps
ibuf_top   102,951     22,769     68,908  worst slack -962 ps
=========  =======  =========  =========  ====================

The slacks are the synthesis estimate with ideal clocks and fan-out wires.

The partition was 43% over the plan's 62,000 cells. Most of the excess
was enable multiplexers on wide stores: the receive FIFO, block staging,
descriptor slots, arbitration tables and queues. Putting those stores
behind clock gates took the partition to 60,920 cells, within 2% of the
plan, so ``DATA_VLS`` stays at 8, the nearest value to 62,000. The
partition later grew to 72,426 cells when block staging went from 8 to 16
blocks (r05).

The top's own logic is 2.5 times the plan's 36,000, against a locked
ceiling of 72,000 cells and a size check at 1.5 times that (108,000). The
28,000 flops of the crossbar stations, north registers and buffer
manager are the cause, as the design review's R15 foresaw. The top stayed
at 90,000 to 91,000 cells after the buffer manager's area work, inside
the size check and over the plan. That stands as an open item.
