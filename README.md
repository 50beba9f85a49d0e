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

*The placed top level of commit 7bb2bdb (run r12), drawn by `make picture`
(cells and macros, no nets): the partitions along the south edge, the write
channel above them, the data banks in the macro row with the link SRAM
cluster at the centre, and the buffer manager and north registers above.*

## Status

The design is **not signed off**. The RTL is **frozen** at commit 3967c03:
from here on an RTL change needs a reason from a report, a review or a
failing test. The die outline that the partitions at 68% and the top's
track budgets call for is 1,198.48 x 299.62 um (359,089 um2), 4:1 with its
long edges east and west (derived in `doc/floorplan.rst`). Both levels go
through routing and the ECO stage to GDS in every build. The top meets its
clock after placement but not after routing, and its detailed route leaves
violations above the link SRAM cluster. Every open item stands in
`signoff/pending` with its reason.

Closed in this state:

- The top is placed within 5% of the 640 ps period at SS (-14.5 ps against a
  bound of -32 ps; -322.0 ps in run r11). The layout tool's
  setup repair may now rebuild logic and spend area, which the top's empty
  core has to spare, each station and north register group takes its own
  copy of the reset, and placement runs at a density of 0.60
  (`runs/r12_repair_price.rst`).
- The sign-off command's RTL check passes on the routed top. Its synthesis
  read took over 38 GB and was killed, since each rotating priority's signed
  remainder became a divider (1,120 of them), and now takes 2.2 GB; the
  scheduler's slot registers, whose bits synthesis and the check number
  differently, are listed without partners, and 50 of 87,249 compare points
  rest on random cycles.
- The sign-off command on the routed top (run r12, all checks but DRC, LVS
  and the mutants): size, design, structure, bench, equivalence, coverage,
  gate-level simulation, RTL, crossings, placement, grid, parasitics and
  corners pass.
- Packets within credit are not lost when the free blocks lie in six banks
  of one column pair, with all four ports filling and sending at once
  (`+test=few_banks`).
- The eleven bench runs pass at both levels, in 43 to 45 s in the sign-off
  command (51 s before), with every check and directed phase kept.
- The partition's inputs from the top meet hold at FF and miss setup at SS
  on one endpoint by 0.27 ps (run r11).
- Equivalence with the RTL proved for both levels' last netlists, scan shift
  through every chain and the four-state reset check at both levels, on the
  builds of CI.
- Coverage over all runs: 99.8% of lines and 97.9% of branches (run r09).

Open:

- Two directed runs fail on the frozen RTL and stay in the bench as known
  misses, outside the default runs (`doc/verification.rst`, Known misses):
  `+test=odd_banks` (free blocks only in the odd banks of regions 2 and 3,
  or in region 2 alone, lose packets within credit in bursts from all four
  ports) and `+test=discard_flood` (bad-VCRC bursts while slow grants hold
  requests overflow a port's discard queue).
- The top's detailed route leaves 2,413 violations after the ECO stage,
  where more nets than tracks meet just above the link SRAM cluster (x = 600
  to 610 um), and shorts among them stop extraction. Without the top's
  SPEF, flat timing, the clock targets across the hierarchy and the IR share
  have not run, and the top's sign-off fails DRC, LVS and the checks that
  need parasitics.
- Timing at the top after the tree and routes: -94.8 ps after the clock
  tree and -172.9 ps after the ECO stage on global route estimates. The
  misses lie in the buffer manager, where clock skew takes up to 158 ps from
  paths into the bank registers. The sign-off timer, on its own extraction
  of the routed top, finds setup at SS missed on 2,976 endpoints (worst
  -1.757 ns on the scan inputs' paths to the partitions, which functional
  mode times), hold in shift mode missed on about 1,900 endpoints by up to
  0.165 ns (the flow repairs hold in functional mode only), and 8 pins over
  the slew limit in the buffer manager.
- The partition misses setup by 0.27 ps on one input in the sign-off run,
  and by 6.5 ps on an arbiter path by the layout tool's estimate.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- Mutants: 26 of 30 over all modules pass the 85% bar, and 13 of 20 in
  control logic miss the 70% bar by one (the bench before commit 4b3884c
  gave 25 and 14, its longer few_banks bursts catching two ports' chain
  writes to one bank). Survivors are listed in `signoff/pending`.
- The bench takes 43 to 45 s in the sign-off command, over the 40 s budget.
- The top's own cells (99,881 synthesized) are over the plan's 72,000
  ceiling.
- The top's hold buffers took 8.5% of its cell area in run r09, over 7%.
- Weaknesses found by probes and reading, which no run shows, are listed in
  `doc/verification.rst`.
- The sign-off command's bench check runs the RTL's assertions (the
  simulator enables them), while its mutants check reads the RTL without
  them.

Figures below come from run r12: the build of both levels at commit 7bb2bdb
(eight threads, as in CI) and the bench of commit 4b3884c, except where a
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
| core clock at SS, top | 640 ps; placed within 32 ps | -14.5 ps placed, -94.8 ps after the tree, -392.1 ps globally routed (setup not repaired), -172.9 ps after the ECO stage on global route estimates (no extraction) | placed: met; routed: open |
| partition cells | about 62,000 | 87,458 synthesized, 107,077 routed (r09) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 99,881 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 66.4% (19,885 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 7.3% partition and 19.8% top, placed (r11) | met |
| hold buffers | under 7% of cell area | 2.9% partition, 8.5% top (r09, global route) | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 2,342 router violations after the route stage, 2,413 after the ECO stage | open |
| SRAM clock plan | -60 ps at SS, within 15 ps | -4.9 to +8.0 ps off plan at the tree stage (r11) | open: not yet extracted |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | partition latency 285 ps, skew 28.0 ps (r11 sign-off); top not extracted | open at the top |
| static IR drop | 0.8% partition, 1.2% top | 0.44% partition; top not run | open at the top |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 13 of 20 with the bench of 56e6315; 25 and 14 with the bench before 4b3884c (CI trial of 7bb2bdb) | open: control |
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
