# Laugharne-IBUF

Laugharne-IBUF is the ingress buffer of four InfiniBand NDR ports of a
64-port switch, in ASAP7 at a 1.5625 GHz core clock. Each port's link layer
delivers 256-bit beats on its own receive clock. The block checks both
packet CRCs, stores every packet in a shared buffer of 2,048 blocks of 64
bytes (48 data SRAMs and 16 link SRAMs), keeps a queue and a credit count
for each of 8 data VLs a port, and hands packets to the switch crossbar on a
credit link when the crossbar grants them. It is built as four hardened
port partitions (`ibuf_port`) under a top (`ibuf_top`).

![Placed top level](doc/layout.png)

*The placed top level of commit e8712cb (run r13), drawn by `make picture`
(cells and macros, no nets): the partitions along the south edge, the write
channel above them, the data banks in the macro row with the link SRAM
cluster at the centre, standing on the write channel with the buffer
manager's cells above it, and the buffer manager and north registers in
the north band.*

## Status

The design is **not signed off**. The RTL is **frozen** at commit 3967c03:
from here on an RTL change needs a reason from a report, a review or a
failing test. The die outline that the partitions at 68% and the top's
track budgets call for is 1,198.48 x 299.62 um (359,089 um2), 4:1 with its
long edges east and west (derived in `doc/floorplan.rst`). Both levels go
through routing and the ECO stage to GDS in every build, and both now route
with no violation that the layout tool's router reports and are extracted.
The sign-off command's own routing check still finds markers at the top.
Neither level meets 640 ps at SS after routing. Every open item stands in
`signoff/pending` with its reason.

Closed in this state:

- The router closes the top's route. The link SRAM cluster now stands on
  the bottom of the macro row, so that the buffer manager's link read muxes
  have a strip with every layer above the cluster instead of crossing
  between pin channels on M6. The route stage leaves 609 violations (2,342 in run
  r12) and the ECO stage's router none, so the top is extracted
  (`runs/r13_cluster_strip.rst`).
- With the top's SPEF, flat timing of the whole chip and the clock targets
  across the hierarchy ran for the first time (run r13). Insertion is
  584.6 ps at SS against 650, the partitions' skew 29.3 ps against 60 and
  the receive trees pass. Their misses are listed under Open.
- Shift mode at the top: the top's clock muxes lost their consensus term
  and `scan_clk` enters beside `core_clk`, so that the top's registers
  arrive in shift within about 20 ps of their functional arrival. The
  sign-off timer had found hold missed in shift on about 1,900 endpoints
  (run r12).
- Functional mode bounds the scan ports like asynchronous ports, since no
  scan input is captured there. The 1.757 ns setup miss on the wire from
  the west edge to the far partition is gone.
- Mutants: 26 of 30 over all modules and 14 of 20 in control logic, both
  bars met, with the bench of commit 2f2b534 on the frozen RTL
  (`few_banks +long_bursts` catches two ports' chain writes into one bank).
- The bench has eleven default runs in 60,895 cycles (64,449 before), with
  every case, check and figure kept.
- Equivalence with the RTL proved for the top's last netlist of run r13,
  and for the partition's, unchanged since run r11, in CI. Scan shift
  through every chain and the four-state reset check pass at both levels
  on the build of run r13.
- Packets within credit are not lost when the free blocks lie in six banks
  of one column pair (`+test=few_banks`).
- Coverage over all runs: 99.8% of lines and 97.9% of branches (run r09).

Open:

- Two directed runs fail on the frozen RTL and stay in the bench as known
  misses, outside the default runs (`doc/verification.rst`, Known misses):
  `+test=odd_banks` (free blocks only in four banks lose packets within
  credit in bursts from all four ports; a third shape of the kind, banks 1,
  3, 13 and 15, does too) and `+test=discard_flood` (bad-VCRC bursts while
  slow grants hold requests overflow a port's discard queue). Both causes
  are traced, and neither has a fix.
- Timing at the top: -49.0 ps after placement, outside the 5% bound that
  run r12 met (-14.5 ps) with the cluster at the top of the row,
  -104.0 ps after the clock tree and -123.6 ps after the ECO stage by the
  layout tool's estimate. The SRAMs' clocks arrive 79 to 104 ps before the
  mean register arrival at SS, where the plan asks for 60 +/- 15, and the
  chip's core_clk skew is 138.1 ps against 120.
- Flat timing of the chip misses functional setup by 105.5 ps and hold by
  up to 34.2 ps, and shift hold by 555.4 ps, since in shift the partitions'
  registers come about 650 ps after the top's through their own scan clock
  trees. Taking the partition's core clock mux off its scan tree, as at the
  top, was tried and left 457 router violations at the top (run r13), so
  it is not in.
- The sign-off command's routing check found 26 and 42 markers (mostly
  end-of-line keep-out on M3 and M6) in the first strips of the top that it
  had checked, where the router reports none. The check had not finished.
- The top's route closes in this build, but it follows small changes
  loosely: two trials that differed from it only in one hold bound or in
  the partition's clock left 457 and 1,164 violations after the ECO stage.
- The partition misses setup by 0.27 ps on one input in its last sign-off
  run (r11), and by 6.5 ps on an arbiter path by the layout tool's
  estimate.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- The bench's eleven runs took 57 s in the sign-off command during a CI
  trial with other runs on the machine, against the 40 s budget. The runs
  before the cuts took 36.7 s on a quiet machine, and the present ones have
  not been timed on one.
- The top's own cells (99,881 synthesized) are over the plan's 72,000
  ceiling, and its hold buffers take 8.45% of its cell area, over 7%.
- The top's DRC has not run: a whole run takes about 13 hours at four
  cores. Weaknesses found by probes and reading, which no run shows, are
  listed in `doc/verification.rst`.

The sign-off command on the routed top of run r13, every check but DRC and
the mutants (which CI runs), excerpt (`runs/r13_cluster_strip.rst` has
more):

```
PASS  size, design, structure, bench, equiv, coverage, gatesim, rtl,
      placement, power, grid, parasitics, corners
FAIL  crossings    8 of 10 (two entries that now match nothing; removed
                   in commit c785068)
FAIL  lvs          7 of 8 (only the stale pending row; removed)
OPEN  slack        39 of 42: setup/func/SS -109 ps, 1546 of 59941
                   endpoints; hold/shift/FF -4.5 ps, 2 endpoints;
                   output_hold/shift/FF -21 ps on scan_out[0]
OPEN  electrical   7 of 13: 21 pins over the 0.32 ns slew limit at SS
```

LVS traced the GDS's metal to every pin and port on its net (the kit has
no device deck). The run's other checks had not reported when this state
was written; see the run record.

Figures below come from run r13: the build of both levels at commit e8712cb
(eight threads, as in CI) and the bench of commit 2f2b534, except where a
run record is named.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | -0.27 ps on one input in the sign-off run, hold at FF met by 4.7 ps (r11); -6.5 ps by the layout tool after the ECO stage | open |
| core clock at SS, top | 640 ps; placed within 32 ps | -49.0 ps placed, -104.0 ps after the tree, -282.8 ps globally routed (setup not repaired), -123.6 ps after the ECO stage by the layout tool; sign-off timer on the extracted top: -109 ps at SS on 1,546 of 59,941 endpoints, TT and FF met | open |
| partition cells | about 62,000 | 87,458 synthesized, 107,077 routed (r09) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 99,881 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 66.4% (19,885 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 7.3% partition and 29.5% top, placed | met |
| hold buffers | under 7% of cell area | 2.65% partition, 8.45% top, routed | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 609 router violations after the route stage, none after the ECO stage | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -79.3 to -104.3 ps (data SRAMs), -97.7 to -102.2 ps (link SRAMs), flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 584.6 ps, chip skew 138.1 ps, partition skew 29.3 ps, flat at SS | open: chip skew |
| static IR drop | 0.8% partition, 1.2% top | 0.47% partition (VSS, run r13); top not reported | open at the top |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 14 of 20 with the bench of 2f2b534 | met |
| coverage | 90% of lines and branches | 99.8% lines, 97.9% branches (r09 partition run) | met |

Figures that rest on the SRAMs' timing are estimates, since their Liberty
views are typical only.

## Using it

The sign-off command `signoff` must be installed: it is the project's
sign-off, and only its SIGNOFF PASS counts. The EDA tools that the flow runs,
their versions and the step each one runs are in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks: the bench through the sign-off command at both levels, the mutants, both levels through placement, early sign-off on the placed designs, the floorplan and scan check, both levels to GDS, the flow gate against `signoff/pending`, the scan shift and reset checks, flat timing and the clock targets, and the equivalence check of each level's last netlist |
| `make layout` | both levels to GDS, into `build/` |
| `make place` | synthesis and placement of both levels |
| `make sim` | every bench run in the four-state simulator |
| `make cases` | the bench's inputs, from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make picture` | the layout picture above |
| `make signoff` | every level from a clean build, then the sign-off command at each level and the project's own checks |

A check of the project's own that fails is a failure unless `signoff/pending`
lists its key, in the same way as the sign-off command's items.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/internals.rst](doc/internals.rst): signals between the units and levels.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, track budgets, clocking and power.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers.
- [doc/verification.rst](doc/verification.rst): the bench runs, models and checks.
- [runs/](runs/): the run table and a record of each run that decided something.
