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

*The placed top level of the CI trial of commit 14d3656, drawn by `make
picture` (cells and macros, no nets): the partitions along the south edge,
the write channel above them, the data banks in the macro row with the link
SRAM cluster at the centre, and the buffer manager and north registers
above. The SRAMs are turned over, so that their read outputs face north.*

## Status

The design is **not signed off**, and the RTL and the outline are **not
frozen**. Both levels now go through routing and the ECO stage to GDS in
every build, but the top's detailed route leaves violations at the die
centre and the top misses its clock by a wide margin. Every open item stands
in `signoff/pending` with its reason.

Closed in this state:

- The top routes in detail for the first time. Its SRAMs are turned over
  (R180 and MX), since upright macros pulled every read station into the
  write channel and every write station north, and the link SRAM columns
  stand where no vertical track crosses their pins. Detailed routing went
  from 781,774 violations (run r08) to 1,438 after the ECO stage.
- Packets within credit are no longer lost when the free blocks lie in few
  banks: each free list gives a block in every cycle and every port searches
  all four columns. `+test=few_banks`, which lost 28 packets before, joined
  the default runs, and all twelve pass at both levels.
- The partition's inputs from the top meet hold at FF and miss setup at SS
  on one endpoint by 0.27 ps, against 28 endpoints by up to 7.8 ps before
  (run r11), since its scan muxes have one clock arc each.
- The sign-off command's checks on the routed top (run r11, layout of the
  RTL of commit 6a4ea98): lock, design, size, equivalence with the
  synthesized netlist, bench, coverage, gate-level simulation, grid and
  crossings pass. The structure check failed on the unread AHB-Lite
  inputs, which are now listed with their reason, and has not run again.
  The rtl check was killed for memory. No whole run finished: its DRC needs hours at this
  size (`runs/r11_macro_orientation.rst`).
  The partition's whole sign-off run (run r09) passed 24 checks.
- Equivalence with the RTL proved for both levels' last netlists, scan shift
  through every chain and the four-state reset check at both levels, on the
  builds of CI.
- Coverage over all runs: 99.8% of lines and 97.9% of branches (run r09).

Open:

- The top's detailed route leaves 1,438 violations where more nets
  than tracks meet over the buffer manager at the die centre (x = 565 to
  630 um), and shorts among them stop extraction. Without the top's SPEF,
  flat timing, the clock targets across the hierarchy and the IR share have
  not run, and the top's sign-off fails DRC, LVS and the checks that need
  parasitics.
- Timing at the top: -322.0 ps placed and -345.5 ps after the ECO stage,
  which repaired on global route estimates since extraction was refused. The worst paths are the buffer manager's
  link write queue, free-list and walker paths (12 to 20 gates over 140 to
  260 um), the read crossbar's hops past the link SRAM cluster (stations
  365 um apart), and reset registers of the crossbars that drive stations
  along the whole strip (one flop in `u_wxbar`, 1,100 um of wire).
- The partition misses setup by 0.27 ps on one input in the sign-off run,
  and by 6.5 ps on an arbiter path by the layout tool's estimate.
- Workload output rate 1,561.7 of 1,600 Gb/s.
- Mutants: 25 of 30 caught over all modules on the present RTL, short of
  85% (the control draw passes). Survivors are listed in `signoff/pending`.
- The twelve bench runs take 53 to 58 s in the sign-off command on a loaded
  machine, over the 40 s budget.
- The top's own cells (about 99,400 synthesized) are over the plan's 72,000
  ceiling.
- The top's hold buffers took 8.5% of its cell area in run r09, over 7%.
- Weaknesses found by probes and reading, which no run shows, are listed in
  `doc/verification.rst`: a packet lost in one trial about 350 cycles after
  a core reset alone, read crossbar paths that no run exercises, and free
  list details outside the Murphi model.
- The sign-off command's bench builds the simulator without assertions, so
  the RTL's own assertions are checked only in the four-state simulator and
  in builds made by hand, not in CI.

Figures below come from the CI trial of commit 14d3656 (a clean build of
both levels in CI's order), except where a run record is named.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.3 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.7 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | -0.27 ps on one input in the sign-off run, hold at FF met by 4.7 ps (r11); -6.5 ps by the layout tool after the ECO stage | open |
| core clock at SS, top | 640 ps | -322.0 ps placed, -340.6 ps after the tree, -493.5 ps globally routed, -345.5 ps after the ECO stage on global route estimates (no extraction) | open |
| partition cells | about 62,000 | 87,458 synthesized, 107,077 routed (r09) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 99,404 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 66.4% (19,885 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.5 x 299.6 um | met, not frozen |
| SLVT share | at most 32% | 7.3% partition and 19.8% top, placed | met |
| hold buffers | under 7% of cell area | 2.9% partition, 8.5% top (r09, global route) | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 1,438 router violations after the ECO stage | open |
| SRAM clock plan | -60 ps at SS, within 15 ps | -4.9 to +8.0 ps off plan at the tree stage | open: not yet extracted |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | partition latency 285 ps, skew 28.0 ps (r11 sign-off); top not extracted | open at the top |
| static IR drop | 0.8% partition, 1.2% top | 0.44% partition; top not run | open at the top |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (control draw passes) | open |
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
