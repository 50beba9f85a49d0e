r03: top placement spread along the strip
==========================================

The top (90,156 cells, commit 0ca3836) was placed with its partitions and
68 macros by the floorplan scripts.

* WNS -1,664.7 ps, TNS -4,894 ns at the slow corner.
* Design repair inserted 35,936 buffers on 10,734 nets (10,994 long wires).
* Worst paths ran 1.1 to 1.5 mm through 30 to 41 buffers, for example
  ``u_wxbar.g_region[1].g_port[3].data_q`` to ``g_region[0].g_port[3]``
  (573 um apart although the regions are 255 um apart), and the buffer
  manager's prefetch queue to the link SRAMs (220 to 510 um).

The placer spreads each write and read station towards the ports it
connects, and the buffer manager's logic away from the link SRAM cluster.

A second run held the station and bank registers in one placement region
for each strip region and the buffer manager's registers in a centre
region. It failed in detailed placement (DPL-0036, 133,489 sites short):
after flat synthesis only registers keep their module's name, so the
unnamed logic could not follow them, and the layout tool closes a region's
boxes to every other cell, which left too few free rows around the macro
row. The next step keeps the hierarchy of the top's main modules through
synthesis so that whole modules can be placed by region.
