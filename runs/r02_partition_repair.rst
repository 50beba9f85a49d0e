r02: partition placement, with and without setup repair
========================================================

The partition (60,920 cells, commit 0798878) was placed with timing-driven
global placement and design repair only.

* WNS -224.1 ps, TNS -49,714 ps at the slow corner.
* The failing paths were logic depth, not wire: the VL arbiter's 64-entry
  search (``candidate_left``, 20 gates), the prefetch block select, the
  credit sums behind a freed block, and the 32-bit counters (22 gates).

A setup repair (sizing, Vt swap, buffering) after detailed placement took
the same placement to WNS -36.8 ps and TNS -3,976 ps, so the flow's
placement stage now repairs setup. The remaining paths were all in the
queue unit, which was then restructured (r04).
