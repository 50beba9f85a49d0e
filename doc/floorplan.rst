Floorplan and clocking
======================

The die is a strip of 1,064.4 x 266.1 um, 4:1 with its long edges east and
west. Packets enter at the south edge, are written into a row of SRAMs across
the middle, and leave at the north edge, so the floorplan is a stack of bands
that follow that flow. The buffer manager sits at the centre of the strip,
because every port can write and read every bank. The plan's first estimate
was a 940 x 235 um die with 225 x 65 um partitions. The figures below come
from the placed partition and the flow settings (``flow/settings/*.tcl``).

Bands
-----

============  ==============  =========================================================
band          y (um)          content
============  ==============  =========================================================
partitions    5.13 to 103.14  ``u_port0`` to ``u_port3`` west to east, 255.36 x 98.01
                              um each, at x = 6.48, 271.87, 537.22 and 802.56, with
                              10 um channels between them
write         103.14 to       write crossbar stations, one per region on every port's
channel       128.25          bus
macro row     128.25 to       16 data banks (bank 0 at the west) and the 16 link SRAMs
              212.25          in a cluster at the centre
north band    212.25 to       read chain stations and north output registers above
              266.1           each partition, in a 10 um band under its pins, buffer
                              manager logic at the centre (260 um wide), AHB slave at
                              the west end
============  ==============  =========================================================

The south pins sit in the 5.13 um margin under the partitions. A 4 um strip
above the partitions and a 10 um strip under the north edge are left out of
the placement fences. Region ``r`` is the part of the write channel,
macro row and north band above partition ``r``, and it holds banks ``4r`` to
``4r+3``.

Partition outline
-----------------

We size the partition so that it is 68% utilized once routed:

* At synthesis: 72,426 cells in 13,030 um2, of which 27,204 are flops.
* Placed, with the scan swap, port buffers and setup repair: 15,631 um2
  (run r04).
* Clock tree and hold repair add about 5% (an estimate until the partition
  is routed), giving about 16,400 um2.
* Core at 68%: 16,400 / 0.68 = 24,130 um2.

The core is 4,689 sites of 0.054 um by 353 rows of 0.27 um, 253.2 x 95.31 um
(24,133 um2). With margins of 1.35 um south and north and 1.08 um east and
west the partition is 255.36 x 98.01 um. Placed, it is 64.8% utilized, under
the 68% that the floorplan check allows. The 68% after routing is an
estimate until the partition is routed.

The area is fixed by utilization, and the shape by the die. The partition's
height sets the die's height (5.13 + 98.01 + 25.11 + 84 + 53.85 = 266.1 um),
and four partitions and three channels (4 x 255.36 + 3 x 10 = 1,051.44 um)
must fit in four times that height. At 98.01 um the die is 1,064.4 um wide,
which leaves 6.48 um at each end. The channels stay under the 12 um limit
with 2 um to spare.

Partition pins:

* South edge: ``link_*`` inputs and ``link_credit_*`` outputs, and ``rx_clk``
  under the receive front end.
* North edge: everything to and from the top, and ``core_clk`` at the centre
  of the edge. The write bus (301 wires) and the head request pins sit over
  the partition's own region, and the buffer manager interface (about 151
  wires) at the centre of the edge.
* West edge: ``scan_*``, ``core_rst_n``, ``rx_rst_n``, ``scan_clk``.

All four instances are placed R0, so that one LEF serves all of them.

Macro row
---------

A data bank is two ``fakeram_256x128`` (16.72 x 84 um) and one
``fakeram7_256x32`` (8.36 x 42 um). A bank pair (banks ``2k`` and ``2k+1``)
is five columns: the two halves of the even bank, one column with both
check-bit macros stacked (84 um), and the two halves of the odd bank. Macro
pins are on M4 on one vertical edge, so the columns alternate MY and R0 from
the west, and their pin edges face each other across 7 um pin channels while
their backs meet across 2 um gaps. The pin channels hold the bank's write
station select, its read output register and any hold buffers. Macros keep a
1 um halo. No macro is rotated by 90 degrees.

Width of one region (two bank pairs, ten columns):

=============================================  ==========
item                                           width (um)
=============================================  ==========
8 data macros x 16.72                          133.76
2 check-bit columns x 8.36                     16.72
5 pin channels x 7                             35.0
4 back gaps x 2                                8.0
total                                          193.48
=============================================  ==========

The 16 ``fakeregfile_128x64`` link SRAMs (8.36 x 33.6 um) stack two high
(67.2 um, against the top of the 84 um row) in 8 columns with 4 pin
channels and 3 back gaps, which is 8 x 8.36 + 4 x 7 + 3 x 2 = 100.88 um,
centred on x = 532.2 (481.7 to 582.6). Each region is centred over its
partition, except that regions 1 and 2 keep 4 um from the cluster:

======  ======  ================  ======================
region  banks   x (um)            partition centre (um)
======  ======  ================  ======================
0       0-3     37.4 to 230.9     134.2
1       4-7     284.3 to 477.8    399.5
2       8-11    586.5 to 780.0    664.9
3       12-15   833.5 to 1,027.0  930.2
======  ======  ================  ======================

The macros take 55,056 um2.

Track budget
------------

Every port's write bus (valid, beat, 11 block bits, 256 data and 32 check
bits, 301 wires) runs from its own region to every bank, and every port's read
chain (288 wires) gathers from every bank, so all eight buses cross every
north-south cut through the macro row. The buffer manager adds its read
commands (11 wires a bank), the read framing (8 wires a port), the partition
interface (allocation, chain writes, prefetch, walker and free, about 151
wires a port), and the register bus from the AHB slave at the west end (44
shared wires and 59 a port).

Tracks that cross a north-south cut run east-west, which in the ASAP7
technology LEF are M2 (pitch 0.036 um), M4 (0.048 um) and M6 (0.064 um). M7
runs north-south, so it adds no track to these cuts, and M1 to M4 are blocked
over the macros.

=============  ===========  ======  =====  =====  =====
band           height (um)  layers  M2     M4     M6
=============  ===========  ======  =====  =====  =====
write channel  25.11        2 4 6   697    523    392
macro row      84           6       0      0      1312
north band     53.85        2 4 6   1495   1121   841
total                               2192   1644   2545
=============  ===========  ======  =====  =====  =====

The M2 rails take one M2 track in every 0.27 um row (7.5 tracks). The M6
straps are pairs of 0.288 um wires every 5.4 um at this level, and we count
them as taking 14% of M6 (twice the 7% of the plan's 10.8 um pitch). That
leaves 1,900 M2, 1,644 M4 and 2,189 M6 tracks, 5,733 in all. The rail and
strap shares are estimates.

Demand at each cut, with the buffer manager's wires counted only where they
cross it, the partitions' top-side pins at the centres of their north edges,
and each bank's wires at the centre of the bank. The cuts lie at each
partition's centre (on the side towards the die centre), in the channels
between partitions 0 and 1 and between 2 and 3, and at the die centre:

======  =====  =====  =======  =======  =========  ========  =====  =====  ======
x (um)  write  read   command  framing  partition  register  other  total  demand
======  =====  =====  =======  =======  =========  ========  =====  =====  ======
140     1204   1152   22       8        151        221       54     2812   49.0%
269     1204   1152   44       8        151        221       54     2834   49.4%
405     1204   1152   77       16       302        162       36     2949   51.4%
532     1204   1152   88       16       302        162       36     2960   51.6%
659     1204   1152   66       16       302        162       18     2920   50.9%
795     1204   1152   44       8        151        103       18     2680   46.7%
924     1204   1152   22       8        151        103       0      2640   46.0%
======  =====  =====  =======  =======  =========  ========  =====  =====  ======

"Other" is scan and reset wires from the west edge to the partitions (18 a
partition). Every cut stays under the 60% limit, with the centre at 51.6%.

Note that M4 and M6 alone hold 3,833 tracks, so without M2 the centre cut
would reach 77%. The budget counts M2 in the two cell bands because the top's
own cells are sparse there: about 13,900 um2 of cells at first synthesis
(68,908 um2 less the macros) in about 84,000 um2 of band, so 17%, before
repair buffers. This is the least certain part of the budget. The global
route of the top checks it, and the flow does not route yet. A wider write
channel is the fix if it overflows.

Clock plan
----------

``core_clk`` enters at the north edge centre (x = 532.2 um). The top builds a
trunk to the four partition ``core_clk`` pins at the centres of their north
edges. The far pins (``u_port0`` and ``u_port3``) are 398 um east-west and
163 um north-south from the root, 561 um of trunk that crosses the macro row
on M7. The near pins are 296 um away, and their branches are delayed to match.

Insertion delay:

==============================================  ==========
part                                            budget
==============================================  ==========
root, scan clock mux and trunk to a partition   350 ps
partition tree, pin to latest register          250 ps
margin under the cap                            at least 30 ps
insertion cap at the latest register            650 ps
==============================================  ==========

We estimate the trunk at about 355 ps at SS (eight repeaters of about 35 ps
over 561 um, plus 75 ps for the mux and root buffer). That is 5 ps over its
share on the grown die, taken from the margin, which leaves 25 ps. The
partition's tree also grows with the taller partition. Both are estimates,
and the split is derived again once the clock tree is built.

The top's own registers are balanced to the mean arrival at the partitions'
registers, which the partition's timing view gives as its clock latency, and
not to the partition pins. Skew is at most 120 ps outside the scheduled groups
and 60 ps within a partition, and registers on port paths sit on balanced
leaves within 30 ps of the mean.

Scheduled skew (arrival at SS against the mean register arrival):

====================================  =======  =================================================
group                                 offset   reason
====================================  =======  =================================================
48 data SRAMs                         -60 ps   their 50 ps hold requirement would need a buffer
                                               on most of their 5,088 data inputs at FF. The
                                               offset is about -30 ps at FF, enough for the
                                               28 ps needed
16 link SRAMs                         -60 ps   the same for 2,304 inputs. The read data of the
                                               link read loop starts 60 ps earlier
walker next-pointer registers         0        loop endpoint. The SRAM to register half of the
                                               loop gains the 60 ps, and the register to SRAM
                                               address half gives it up
all other registers                   0
====================================  =======  =================================================

Routed arrivals at SS must land within 15 ps of this plan. The SRAMs get their
own leaf nets from the tree so that their offsets can be set. The SRAM timing
behind these offsets comes from typical-only Liberty views, so the offsets and
the hold figures are estimates until the SRAM views are replaced.

Each ``rx_clk{p}`` enters at the south edge under its partition and drives
only the receive front end (input registers and the 16-entry FIFO), with
insertion at most 380 ps and skew at most 60 ps. The input registers sit on an
early branch, about 60 ps ahead at SS, and the partition fixes the remaining
fast-corner hold of the ``link_*`` inputs itself, so that the top adds no
buffers on them. ``hclk`` and ``scan_clk`` enter at the west edge and are muxed
with ``core_clk`` and the receive clocks behind each level's clock-mux wrapper.

Power grid
----------

Static IR drop is limited to 2% of each rail in total. The drops of the two
levels add, so we share the limit as 0.8% in the partition and 1.2% at the
top. At the 0.63 V slow corner that is 5.0 mV and 7.6 mV. The top takes the
larger share because it carries the current of all four partitions and of the
64 macros (32 x 4 mW + 32 x 2 mW = 192 mW) along the 1,064 um strip, while the
partition's drop is local below its own straps.

==========  ============================  ======================================
layer       partition                     top
==========  ============================  ======================================
M1 and M2   rails under every cell row    rails in the cell bands
M5          straps, north-south, 0.12 um  straps as in the partition, and over
            pairs every 5.4 um            each macro pairs every 2.7 um on its
                                          M4 bars
M6          straps, east-west, 0.288 um   straps, east-west, 0.288 um pairs
            pairs every 5.4 um            every 5.4 um, not over partitions
M7          not used                      north-south straps of 0.544 um every
                                          5.4 um over the whole die, feeding
                                          the partitions' M6 straps
==========  ============================  ======================================

The strap widths are the starting point. We widen the top's M7 straps if
the first IR-drop run misses its 1.2%, and that run rests on the macro powers
above, not on the SRAM views. No IR-drop run is recorded yet, so the shares
are a budget, not a result.
