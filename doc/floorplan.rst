Floorplan and clocking
======================

The die is a strip of 1,198.48 x 299.62 um, 4:1 with its long edges east and
west. Packets enter at the south edge, are written into a row of SRAMs across
the middle, and leave at the north edge, so the floorplan is a stack of bands
that follow that flow. The buffer manager sits at the centre of the strip,
because every port can write and read every bank. The plan's first estimate
was a 940 x 235 um die with 225 x 65 um partitions. The figures below come
from the routed partition of run r08 and the flow settings
(``flow/settings/*.tcl``).

Bands
-----

============  ==============  =========================================================
band          y (um)          content
============  ==============  =========================================================
partitions    5.13 to 121.50  ``u_port0`` to ``u_port3`` west to east, 265.57 x 116.37
                              um each, at x = 53.08, 328.64, 604.21 and 879.77, with
                              10 um channels between them
write         121.50 to       write crossbar stations, one per region on every port's
channel       161.73          bus, and the transit registers
macro row     161.73 to       16 data banks (bank 0 at the west) and the 16 link SRAMs
              245.73          in a cluster at the centre
north band    245.73 to       read chain stations and north output registers above
              299.62          each partition, in a 10 um band under its pins, buffer
                              manager logic at the centre (300 um wide), AHB slave at
                              the west end
============  ==============  =========================================================

The south pins sit in the 5.13 um margin under the partitions. The write
channel is set at 40 um, and the macro row starts on the next row boundary,
so the channel is 40.23 um in the layout. A 4 um strip above the partitions
and a 10 um strip under the north edge are left out of the placement fences.
The fences shape global placement only and are lifted before repair. Region
``r`` is the part of the write channel, macro row and north band above
partition ``r``, and it holds banks ``4r`` to ``4r+3``. The AHB slave takes
the west end of all three bands, up to region 0. Each partition's release
register and the test mode's mux behind it stand in the 4 um strip at the
partition's ``core_rst_n`` pin, held there through global placement, since
their path to the partition is bounded by one core period and the ready
flag that feeds them has the whole period to cross from the centre.

Partition outline
-----------------

We size the partition so that it is 68% utilized once routed:

* At synthesis: 87,108 cells.
* Routed, with the scan swap, clock tree, hold and setup repair, in a core of
  391 rows: 20,151 um2, 72% of the core.
* Routed in run r08 in a core of 417 rows (263.41 x 112.59 um, 29,658 um2):
  20,285 um2, 68.4% of the core, just over the limit.
* Core at 68%: 20,285 / 0.68 = 29,831 um2.

We keep the width of 4,878 sites of 0.054 um (263.41 um) and add rows.
29,831 / 263.41 = 113.25 um, which takes 420 rows of 0.27 um, and we take
421 for a little room. The core is 263.41 x 113.67 um (29,942 um2), and the
cells of run r08 fill about 67.7% of it. With margins of 1.35 um south and
north and 1.08 um east and west the partition is 265.57 x 116.37 um. The next
routed partition checks the 68% again.

The area is fixed by utilization, and the die by its bands. The die's height
is the sum of the bands (5.13 + 116.37 + 40.23 + 84 + 53.89 = 299.62 um), and
its width is four times that, 1,198.48 um. Four partitions and three
channels (4 x 265.57 + 3 x 10 = 1,092.29 um) are centred in it, which leaves
about 53 um at each end. The channels stay under the 12 um limit with 2 um to
spare.

The outline is frozen with the RTL at commit 3967c03: a die of 1,198.48 x
299.62 um (359,089 um2, 4:1) with partitions of 265.57 x 116.37 um. A change
needs a reason from a report, a review or a failing test.

Partition pins:

* South edge: ``link_*`` inputs and ``link_credit_*`` outputs, ``rx_rst_n``,
  and ``rx_clk`` at the middle of the edge.
* North edge: everything to and from the top, and ``core_clk`` at the middle
  of the edge. The write bus pins (``wr_*``) spread along the whole edge,
  since the write station runs along the whole partition. The buffer manager
  interface, head requests, grants, register bus, ``core_rst_n`` and the scan
  pins take the middle half of the edge, because they go to the strip centre,
  which lies east of ``u_port0`` and ``u_port1`` and west of the others.

All four instances are placed R0, so that one LEF serves all of them.

At the top, each link pin lies straight under the partition pin that it
feeds, and each port's ``xbar`` pins lie on the north edge above its own
partition. ``core_clk``, ``scan_clk`` and ``core_rst_n`` enter at the north
edge centre, and the AHB, ``hclk``, ``hresetn`` and the other scan pins at
the west edge.

Macro row
---------

A data bank is two ``fakeram_256x128`` (16.72 x 84 um) and one
``fakeram7_256x32`` (8.36 x 42 um). A bank pair (banks ``2k`` and ``2k+1``)
is five columns: the two halves of the even bank, one column with both
check-bit macros stacked (84 um), and the two halves of the odd bank. Macro
pins are on M4 on one vertical edge, so the columns alternate R180 and MX
from the west, and their pin edges face each other across 12 um pin channels
while their backs meet across 2 um gaps. The pin channels hold the bank's
write station select, its read output register and any hold buffers. Columns
hang from the top of the row, next to the north band. Macros keep a 1 um halo.
No macro is rotated by 90 degrees.

Both orientations turn the macros upside down. Upright, a macro has its read
outputs in the lower 37 um of the pin edge and its write data and address
above them, so the placer pulled every read station into the write channel
and every write station into the north band (run r11: 3,892 of the read
crossbar's 4,625 flops in the write channel, 2,131 of the write crossbar's
4,851 in the north band). Each bus then ran the length of the strip in the
other bus's band as well, and the write channel over the middle partitions
overflowed. Turned over, the read outputs face the read chain and the write
pins face the write channel. The link SRAMs are turned over in the same way.

Width of one region (two bank pairs, ten columns):

=============================================  ==========
item                                           width (um)
=============================================  ==========
8 data macros x 16.72                          133.76
2 check-bit columns x 8.36                     16.72
5 pin channels x 12                            60.0
4 back gaps x 2                                8.0
total                                          218.48
=============================================  ==========

The 16 ``fakeregfile_128x64`` link SRAMs (8.36 x 33.6 um) stack two high
(67.2 um, on the bottom of the 84 um row) in 8 columns with 4 pin
channels and 3 back gaps. A link SRAM has its pins 0.144 um apart, half the
pitch of a data SRAM, and four of them face each pin channel, so the
cluster's channels are 20 um wide: 8 x 8.36 + 4 x 20 + 3 x 2 = 152.88 um,
centred on x = 599.24 (522.7 to 676.0). Each column then moves by up to
four sites so that no vertical M3 or M5 track crosses its pins. A pin that
such a track crosses is reached by a via, and at this pitch the vias of
neighbouring pins crowd each other: in run r11 the three pin edges with
tracks over their pins held 2,000 of the 2,900 violations that detailed
routing left, and the five without held almost none. Each region is centred over its
partition, except that regions 1 and 2 keep 4 um from the cluster, which
puts them about 52 um outwards of their partitions' centres and leaves 5 um
between regions 0 and 1 and between regions 2 and 3:

======  ======  ================  ======================
region  banks   x (um)            partition centre (um)
======  ======  ================  ======================
0       0-3     76.6 to 295.2     185.9
1       4-7     300.3 to 518.8    461.4
2       8-11    679.7 to 898.2    737.0
3       12-15   903.3 to 1,121.9  1,012.6
======  ======  ================  ======================

The cluster stands on the write channel and leaves the top 16.8 um of the
row to the buffer manager. Hung from the top of the row, as at first, it
left that strip under the cluster, where little was placed, and the link
read muxes that the placer put in the pin channels crossed from channel to
channel over the macro columns, where only M6 runs east and west. Most of
the top's router violations lay there, 2,342 after the route stage in run
r12. With the strip above the cluster the same logic has every layer
between the channels' mouths, and the route stage left 609 violations,
which the ECO stage's router cleared (run r13). Keeping logic out of the
channels altogether packed the north band to 85% and crowded it instead,
and giving the buffer manager the write channel under the cluster as well
overflowed the write buses there.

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
write channel  40.23        2 4 6   1117   838    628
macro row      84           6       0      0      1312
north band     53.89        2 4 6   1496   1122   842
total                               2613   1960   2782
=============  ===========  ======  =====  =====  =====

The M2 rails take one M2 track in every 0.27 um row (7.5 tracks). The M6
straps are pairs of 0.288 um wires every 5.4 um at this level, and we count
them as taking 14% of M6 (twice the 7% of the plan's 10.8 um pitch). That
leaves 2,265 M2, 1,960 M4 and 2,393 M6 tracks, 6,618 in all. The rail and
strap shares are estimates.

Demand at each cut, with the buffer manager's wires counted only where they
cross it, the partitions' top-side pins at the centres of their north edges,
and each bank's wires at the centre of the bank. The cuts lie at each
partition's centre (on the side towards the die centre), in the channels
between partitions 0 and 1 and between 2 and 3, and at the die centre:

======  =====  =====  =======  =======  =========  ========  =====  =====  ======
x (um)  write  read   command  framing  partition  register  other  total  demand
======  =====  =====  =======  =======  =========  ========  =====  =====  ======
192     1204   1152   22       8        151        221       54     2812   42.5%
324     1204   1152   44       8        151        221       54     2834   42.8%
467     1204   1152   77       16       302        162       36     2949   44.6%
599     1204   1152   88       16       302        162       36     2960   44.7%
731     1204   1152   77       16       302        162       36     2949   44.6%
875     1204   1152   44       8        151        103       18     2680   40.5%
1006    1204   1152   22       8        151        103       18     2658   40.2%
======  =====  =====  =======  =======  =========  ========  =====  =====  ======

"Other" counts the scan wires from the west edge to the partitions (18 a
partition). By this count every cut stays under the 60% limit, with the
centre at 44.7%. M4 and M6 alone hold 4,353 tracks, so without M2 the centre
cut would reach 68%.

The global route of the top, not this budget, is the judge of the bands. It
stops the flow with an error where congestion remains. The first global route
of the top (run r08) overflowed on the die of 1,105.6 x 276.4 um, which had a
25 um write channel and 7 um pin channels. 24% of the die was over capacity,
by up to 325%. The hot spots were the write channel above partitions 1 and 2
and the pin channels of the macro row. Each pin channel had to carry about 540
nets to the pins of the two macros facing it, against about 430 vertical
tracks (M3, M5 and M7) in 7 um, and the budget has no term for that. With a
40 um write channel and 12 um pin channels (a die of 1,166 x 291.5 um) 12% of
the die was still over capacity, by up to 155%. The die has since grown with
the partition to its present size, and its own global route decides whether
the bands are now wide enough. On the present die it still overflows
(5% of the die over capacity, up to 139%, run r13), but detailed routing
closes: the route stage leaves 609 violations, all around the link SRAM
cluster, and the ECO stage's router clears them.

The budget also under-counts. The router counted 4,644 nets across the die
centre, against the 2,960 above, which would be 70% of the 6,618 tracks.
A trial with a 60 um write channel and 14 um pin channels on a die of
1,278.4 x 319.6 um (run r10) overflowed more than the present die, and its
worst gcells were again in the row just under the macro row above
partition 1. The crossing nets crowd that edge wherever it lies, so more
channel height alone does not cure it. A
12 um pin channel holds 333 M3, 250 M5 and 187 M7 tracks, 770 before the straps
take their share, for its 540 nets.

The global route keeps back a share of each layer's tracks:

=====  =========  =====
layer  partition  top
=====  =========  =====
M2     50%        35%
M3     35%        20%
M4     25%        15%
M5     20%        15%
M6     20%        15%
M7     not used   15%
=====  =========  =====

Clock plan
----------

``core_clk`` enters at the north edge centre (x = 599.24 um). The top builds a
trunk to the four partition ``core_clk`` pins at the centres of their north
edges. The far pins (``u_port0`` and ``u_port3``) are 413 um east-west and
178 um north-south from the root, 591 um of trunk that crosses the macro row.
The near pins are 316 um away, and their branches are delayed to match.

Each functional clock passes a scan mux on its way in (``core_clk`` and
``hclk`` at the top), which synthesis makes into one complex gate. The flow
moves each of these muxes to its clock pin before the tree is built, so that
the tree starts at the pin and the slow scan clock takes the long wire
instead. In a trial this cut the top's insertion from 918 to 485 ps. Tree
wires are estimated on M5, which the trees use.

Synthesis maps a scan mux to an OA222 whose third term ORs the two clocks,
so that the clock enters the gate on two pins. The timer then takes the
faster pin for early arrivals and the slower one for late arrivals, 15 ps at
SS, which the partition's inputs from the top paid on both setup and hold.
The flow replaces each such mux by an OA22 once it stands at its pin, at
both levels. The dropped term only keeps the mux free of glitches while
``scan_mode`` changes, and ``scan_mode`` is static. At the top the OA222 also
let shift mode take ``core_clk``'s early arrival through the functional pin,
although ``scan_mode`` selects the scan clock, and the AHB slave missed hold
by 152 ps there (run r12).

In shift the partitions are timed through their ``core_clk`` pins, as their
views know no other clock, and the top's registers through the scan input
of the core clock mux. ``scan_clk`` therefore enters beside ``core_clk``,
and the mux's scan input is taken off the scan clock's tree, which the tree
builder balances with the partitions' ``scan_clk`` pins about 150 ps out,
and put straight on the pin's net. In shift the top's registers then arrive
within about 20 ps of their functional arrival, where they came 120 ps
after the partitions' and missed hold on the write buses (run r13).

The ``hclk`` mux stands at the ``hclk`` pin on the west edge, and the tree
builder balances its scan input with the partitions' ``scan_clk`` pins by a
chain of buffers, which in shift would bring the AHB slave's ``hclk``
registers a quarter period or more after its ``core_clk`` registers. Hold
repair would then pad the slave's crossings, which functional mode bounds
at 640 ps. The tree stage therefore taps the mux's scan input from the net
of that chain that brings the ``hclk`` registers nearest the slave's other
registers, and removes the rest of the chain (``flow/scan_clock.tcl``; 517
ps against 526 ps at SS after the tree, run r18).

The trees are built from SLVT buffers:

==========================  ======================  ============================
setting                     partition               top
==========================  ======================  ============================
root buffer                 ``BUFx16f``             ``BUFx12f``
tree buffers                ``BUFx4``, ``BUFx8``,   ``BUFx4``, ``BUFx8``,
                            ``BUFx12f``             ``BUFx12f``, ``BUFx16f``
sink cluster                24 sinks, 30 um         24 sinks, 40 um
skew bound of the builder   40 ps                   60 ps
==========================  ======================  ============================

The top's root is a ``BUFx12f`` because it also heads every branch behind a
clock gate, and the gate's x1 cell cannot drive a larger one. In the partition
the SLVT buffers cut the insertion from 383 ps (LVT) to 333 ps. In run r08 the
partition's registers lie within 266 to 357 ps at SS. That is a spread of
91 ps, over the 60 ps allowed within a partition.

Insertion delay:

==============================================  ==========
part                                            budget
==============================================  ==========
root, scan clock mux and trunk to a partition   350 ps
partition tree, pin to latest register          250 ps
margin under the cap                            at least 30 ps
insertion cap at the latest register            650 ps
==============================================  ==========

These trees do not meet the split. The partition's tree alone took about
340 ps at SS, 90 ps over its share, and 285 ps with the OA22 muxes (run
r11). The insertion at the routed top is in
the run records (``runs/``).

The long partition tree also costs time at the partition's top-side pins.
Each side of a 340 ps tree sees 5% OCV, about 35 ps in all, which the
partition takes in its share. The partition keeps 240 ps of the 640 ps cycle
at these pins and the top gets 400 ps (``constraints/ibuf_port.sdc``).

The top's own registers are balanced to the mean arrival at the partitions'
registers, which the partition's timing view gives as its clock latency, and
not to the partition pins. Skew is at most 120 ps outside the scheduled groups
and 60 ps within a partition. The sign-off command holds registers on port
paths within 30 ps of the mean at every corner.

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

Routed arrivals at SS must land within 15 ps of this plan. The SRAM clock pins
leave the core clock while its tree is built, since the builder would
otherwise give them a separate macro tree. They then get a tree of their own
(``flow/sram_clock.tcl``):

* The root (a ``BUFx12f``) stands at x = 599.24 um and y = 258 um
  (``sram_root_y``), in the north band near the ``core_clk`` pin.
* It hangs from the ungated core clock tree behind the top's scan mux, at a
  net within 300 um of the root. Arrivals are read with the scan mode held
  off, against the mean arrival at the top's own registers.
* The first guess allows 220 ps through the SRAM tree. In up to four rounds
  the root moves to the latest net that still lands the SRAMs no later than
  planned, since the tree's steps are 30 to 40 ps apart.
* ``BUFx2`` delay cells in front of the root, about 16 ps each and at most
  eight, are then added until the SRAMs' mean arrival is within 5 ps of the
  plan. A cell that takes them further away comes out again.
* The tree is built with clusters of 12 and a 30 ps skew bound, and repair
  leaves the root and delay cells alone.
* The stage aims 10 ps after the plan (``sram_clock_offset`` -50 ps). The
  link SRAMs' read addresses are the top's critical paths, and every ps by
  which their clock comes earlier is lost there: setup after the tree read
  -147.7 ps aiming 30 ps before the plan and -114.4 ps at the plan (run
  r19). The routed offsets therefore miss the plan's window, as
  ``signoff/pending`` lists.

In a trial the SRAMs landed -8.7 to +1.1 ps from the plan, and hold at the
sampled SRAM data inputs was met at FF (+32.9 and +113.4 ps). An earlier root
in the write channel landed the SRAMs on plan at SS but 184 ps late at FF,
because its path ran through the wire-heavy trunk ahead of the mux. The root
therefore hangs behind the mux and stands near the clock pin. The SRAM timing
behind these offsets comes from typical-only Liberty views, so the offsets and
the hold figures are estimates until the SRAM views are replaced.

Each ``rx_clk{p}`` enters at the south edge under its partition and drives
only the receive front end (input registers and the 16-entry FIFO), with
insertion at most 380 ps and skew at most 60 ps. The flow builds the receive
tree like the core tree, with no early branch for the input registers. The
partition's hold repair at both corners fixes the fast-corner hold of the
``link_*`` inputs itself. The top counts their budgets from the partition's
mean receive-register arrival, as flat timing does, so that its own hold
repair adds only what those registers need. ``hclk``
enters at the west edge and ``scan_clk`` at the north edge centre, and each
is muxed with ``core_clk`` and the receive clocks behind each level's
clock-mux wrapper.

Power grid
----------

Static IR drop is limited to 2% of each rail in total. The drops of the two
levels add, so we share the limit as 0.8% in the partition and 1.2% at the
top. At the 0.63 V slow corner that is 5.0 mV and 7.6 mV. The top takes the
larger share because it carries the current of all four partitions and of the
64 macros (32 x 4 mW + 32 x 2 mW = 192 mW) along the 1,198 um strip, while the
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

The partition's M6 straps are its supply pins. The M6 to M7 vias use a cut
pitch of 78 nm, because the default array puts the V6 cuts 34 nm apart and the
rules ask for 45 nm.

A row that ends against a macro's side halo in a pin channel has its
nearest M5 strap up to 3.4 um away. The tree builder puts clock buffers
there, the leaf buffers of SRAM clock pins and inner buffers of the trees
alike, and these are the worst cells of the static IR check. The tree stage
moves each cell that drives a clock net or an SRAM clock pin 3 um clear of
the halo (``clock_edge_gap``, ``flow/clock_edges.tcl``), under the straps,
before its cells are legalized and routed; the ECO stage applies the same
rule to the routed layout.

The core grid's M5 straps also stop short of each macro's halo, and the
first row above the macro row has its lower rail below the straps' ends
(y = 246.78 um against 247.03 um). Along each macro column that rail meets
no strap and is fed from the channels, up to 43 um away, and a clock
buffer there read 1.58% on VSS (run r18). No step keeps current off that
rail: blocking placement on it crowded the buffer manager's strip above the
link SRAM cluster past routing (run r19).

``checks/ir_share.py`` adds the two levels' drops on each rail. The figures
of each build are in its run record.
