Floorplan and clocking
======================

The die is a strip of about 940 x 235 um, 4:1 with its long edges east and
west. Packets enter at the south edge, are written into a row of SRAMs across
the middle, and leave at the north edge, so the floorplan is a stack of bands
that follow that flow. The buffer manager sits at the centre of the strip,
because every port can write and read every bank.

Bands
-----

============  ==========  ============================================================
band          y (um)      content
============  ==========  ============================================================
partitions    5 to 70     ``u_port0`` to ``u_port3`` west to east, 225 x 65 um each,
                          with 10 um channels between them
write         70 to 95    write crossbar stations, one per region on every port's bus
channel
macro row     95 to 179   16 data banks (bank 0 at the west) and the 16 link SRAMs in
                          a cluster at the centre
north band    179 to 230  read chain stations and north output registers above each
                          partition, buffer manager logic at the centre, AHB slave at
                          the west end
============  ==========  ============================================================

The 5 um margins at the south and north edges hold the pins. Region ``r`` is
the part of the write channel, macro row and north band above partition ``r``,
and it holds banks ``4r`` to ``4r+3``.

Partition outline
-----------------

We size the partition so that it is 68% utilized once routed:

* Cell area at synthesis: 62,000 cells x 0.14 um2 = 8,680 um2 (the average
  includes a fifth of the cells as 0.36 um2 scan flops).
* Growth from scan insertion, clock tree, hold buffers and repair to the
  routed result: 15%, giving 9,982 um2.
* Outline at 68%: 9,982 / 0.68 = 14,680 um2.

225 x 65 um gives 14,625 um2, so the routed partition lands at 68.3% and is
59.4% at synthesis. The height of 65 um is the partition band, and the width
follows. Four partitions and three channels take 4 x 225 + 3 x 10 = 930 um,
which with two 5 um margins sets the die width of 940 um. The channels stay
under the 12 um limit with 2 um to spare, which leaves room to widen the
partition to 227 um if the first routed partition comes in above 68%.

The outline is resized once, at first synthesis, from the measured cell area
and the same 15% growth, and then frozen with the RTL.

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
``fakeram7_256x32`` (8.36 x 42 um). The check-bit macros of banks ``2k`` and
``2k+1`` stack in one 84 um column between the two banks. Macro pins are on M4
on one vertical edge, so neighbouring columns are paired with MY and R0 so
that their pin edges face each other across a shared 7 um pin channel. The
channel holds the bank's write station select, its read output register and
any hold buffers. The backs of two pairs abut with a 2 um halo. No macro is
rotated by 90 degrees.

Width of one half of the row (banks 0 to 7, and likewise 8 to 15):

=============================================  =========
item                                           width (um)
=============================================  =========
16 data macros x 16.72                         267.5
4 check-bit columns x 8.36                     33.4
10 pin channels x 7                            70.0
9 halos x 2                                    18.0
total                                          388.9
=============================================  =========

The 16 ``fakeregfile_128x64`` link SRAMs (8.36 x 33.6 um) stack two high
(67.2 um of the 84 um row) in 8 columns with 4 shared pin channels, which is
8 x 8.36 + 4 x 7 = 94.9 um. The row is therefore 2 x 388.9 + 94.9 = 873 um
wide, centred on x = 470 with 33 um spare at each end. Bank pairs sit at
about x = 33, 130, 228 and 325 um (west) and 517, 614, 712 and 809 um
(east), so each region's four banks lie over their partition. The macros take
55,056 um2.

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
write channel  25           2 4 6   694    520    390
macro row      84           6       0      0      1312
north band     51           2 4 6   1416   1062   796
total                               2110   1582   2498
=============  ===========  ======  =====  =====  =====

The M1 rails take one M2 track in every 0.27 um row (7.5 tracks), and the M6
straps (a 0.288 um pair every 10.8 um) take 7% of M6. That leaves 1,829 M2,
1,582 M4 and 2,323 M6 tracks, 5,734 in all.

Demand at each cut (the buffer manager's wires counted only where they cross
it, with the partitions' top-side pins at the centre of their north edges):

======  =====  =====  =======  =======  =========  ========  =====  =====  ======
x (um)  write  read   command  framing  partition  register  other  total  demand
======  =====  =====  =======  =======  =========  ========  =====  =====  ======
120     1204   1152   22       8        151        221       54     2812   49.0%
240     1204   1152   55       8        151        221       54     2845   49.6%
380     1204   1152   88       16       302        162       36     2960   51.6%
470     1204   1152   88       16       302        162       36     2960   51.6%
560     1204   1152   88       16       302        162       36     2960   51.6%
700     1204   1152   55       8        151        103       18     2691   46.9%
820     1204   1152   22       8        151        103       18     2658   46.4%
======  =====  =====  =======  =======  =========  ========  =====  =====  ======

"Other" is scan and reset wires from the west edge to the partitions. Every
cut stays under the 60% limit, with the centre at 51.6%.

Note that M4 and M6 alone hold 3,905 tracks, so without M2 the centre cuts
would reach 76%. The plan counts M2 in the two cell bands because the top's
own cells are sparse there: about 36,000 cells x 0.14 um2 = 5,040 um2 in
about 70,700 um2 of band, so 7%, and few M2 tracks go to pin access. The
global route of the top checks this, and a widened write channel is the fix
if it overflows.

Clock plan
----------

``core_clk`` enters at the north edge centre (x = 470 um). The top builds a
trunk to the four partition ``core_clk`` pins at the centres of their north
edges. The far pins (``u_port0`` and ``u_port3``) are 353 um east-west and
165 um north-south from the root, 518 um of trunk that crosses the macro row
on M7. The near pins are 283 um away, and their branches are delayed to match.

Insertion delay:

==============================================  ==========
part                                            budget
==============================================  ==========
root, scan clock mux and trunk to a partition   350 ps
partition tree, pin to latest register          250 ps
margin under the cap                            at least 30 ps
insertion cap at the latest register            650 ps
==============================================  ==========

We estimate the trunk at about 320 ps at SS (seven repeaters of about 35 ps
over 518 um, plus the mux and root buffer), which leaves 30 ps inside its
share. The split is derived again from the placed trunk and the partition's
tree at first placement.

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
64 macros (32 x 4 mW + 32 x 2 mW = 192 mW) along the 940 um strip, while the
partition's drop is local below its own straps.

==========  ============================  ======================================
layer       partition                     top
==========  ============================  ======================================
M1 and M2   rails under every cell row    rails in the cell bands
M5          straps, north-south           straps, and the feed to each macro's
                                          M4 pins over the macro
M6          straps, east-west, 0.288 um   straps, east-west, 0.288 um pairs
            pairs every 10.8 um           every 10.8 um, not over partitions
M7          not used                      north-south straps over the whole die,
                                          feeding the partitions' M6 straps
==========  ============================  ======================================

The strap widths are the starting point. The power grid script widens the
top's M7 straps if the first IR-drop run misses its 1.2%, and that run rests
on the macro powers above, not on the SRAM views.
