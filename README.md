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

*The placed top level of run r18 (commit 22866ff), drawn by `make
picture` (cells and macros, no nets): the partitions along the south edge,
the write channel above them, the data banks in the macro row with the link
SRAM cluster at the centre, standing on the write channel with the buffer
manager's cells above it, and the buffer manager and north registers in
the north band.*

## Status

The design is **not signed off**. The partition `ibuf_port` passes its
whole sign-off run (**SIGNOFF PASS**, run r19); the top does not. The RTL
is the one frozen at commit 3967c03 with the fixes for the seven faults of
run r17. The die outline is 1,198.48 x 299.62 um (359,089 um2), 4:1 with
its long edges east and west (derived in `doc/floorplan.rst`).

The flow and constraints of this commit are those of run r18
(`runs/r18_layout_round.rst`), whose top routes: the layout of commit
22866ff, and the figures of the top below are of that build. Run r19
(`runs/r19_layout_round.rst`) mended three of its misses in the flow and
the constraints and laid out the top three times (r19a to r19c); each left
thousands of router violations in the buffer manager's strip above the
link SRAM cluster (2,904 after the route stage of r19c, and 1,520 after
the ECO stage's calls that route the nets in violations again), where run
r18's layout had left 1,831 and closed them. Without a closed route the
top is not extracted and the build stops, so those mends stand on branch
`r19-mends` (commit 2d333cd) for the next layout round, and this commit
returns to run r18's flow. The partition's build is byte for byte that of
runs r17 to r19. Every open item stands in `signoff/pending` with its
reason.

Closed in this state:

- The partition's whole sign-off run passes every check in both modes on
  its build (run r19): setup and hold by the sign-off timer, DRC on its
  sampled windows, routing, IR, the SDC, constraint, exception and clock
  audits, and mutants.
- At the top, the bench, coverage and mutant checks pass (run r19, on the
  RTL and bench of this commit): 27 of 30 mutants over all modules and 15
  of 20 in control logic.
- The bench holds a check for each of the seven faults of run r17, and the
  RTL passes all of them. Every default run passes.
- On the build of run r18, the release registers' recovery (+20.6 ps), the
  AHB slave's crossings (+92.6 and +289.5 ps) and the scan ports' bound
  (+1,010.6 and +442.3 ps) meet their bounds in flat timing, and the top
  places within its 32 ps bound (-23.8 ps) and meets hold after the ECO
  stage.
- On the build of run r18, the sign-off command's lock, size, design,
  structure, bench, coverage, equivalence, gate-level simulation, mutant,
  RTL, LVS, power, crossing, DRC (720 of the die's 3,600 windows),
  placement, grid, parasitics and corner checks pass at the top.
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels (run r18).
- `make handoff`, part of `make layout`, writes both levels' hand-off
  views: GDS, LEF, Liberty at SS, TT and FF, the netlist with power pins,
  SPEF at the slow and fast corners, and the SDC of both modes. The
  partitions' timing views come from the extracted wires, one session a
  corner.
- A CI trial of commit b3e12fc from a fresh clone with an empty HOME
  reproduced the top's DEF byte for byte (run r17).

Mended on branch `r19-mends` (commit 2d333cd), and not yet shown on a
routed top:

- The link inputs: the top counts their budgets from the partition's mean
  receive-register arrival, as flat timing does, so that its hold repair
  no longer adds about 450 ps of buffers to each (which missed flat setup
  by 194.6 ps at SS on run r18). Re-timed with those constraints, run r18's
  routed top keeps +166 ps of hold at FF on a link input with its old
  buffers.
- The top's VSS drop (1.58% against 1.2% on run r18): the power grid stage
  blocks placement on the rails that no strap feeds, 24 stretches of the
  first row above the macro row, where that drop was.
- Flat shift hold of the release registers into the partitions' reset
  synchronizers (-572.7 ps at SS on run r18): the reset test muxes lose the
  consensus term that kept that unused path timed in shift.

Open:

- The mends above, until a layout with them closes its route; why run
  r19's layouts crowd the buffer manager's strip more than run r18's is not
  settled, and run r19 lists what was measured.
- The top's SDC, constraint, exception and clock audits, which take about
  3 h 45 min after a layout on this machine, have not ended on any build
  since run r15 (run r16), and its routing and levels checks have not
  reported on the build of run r18.
- Timing at the top: on run r18, -96.6 ps at SS by the sign-off timer, on
  1,964 of 62,156 setup endpoints, on the buffer manager's free lists and
  link SRAM read addresses and the read crossbar's valid-to-data hop.
- Flat timing on run r18: link inputs -194.6 ps at SS (mended on the
  branch), `core_clk` paths -105.3 ps, shift hold -572.7 ps at SS and
  -429.2 ps at FF on the release path (mended on the branch); the north
  outputs and the top's registers into the partitions' registers then read
  -540.1 ps at SS and -382.6 ps at FF, since in shift the partitions'
  registers come late through their own scan clock trees, which their views
  do not show.
- The top's static IR drop: 1.58% on VSS against 1.2% (run r18; mended on
  the branch); VDD 1.07%.
- The SRAM clock pins arrive 9 to 45 ps before the chip's mean register
  arrival against the plan's 60 +/- 15 ps (run r18). An earlier SRAM clock
  costs the link SRAMs' read addresses, the top's critical paths, their
  setup (run r19).
- Hold buffers take 8.30% of the top's cell area against 7% (run r18).
- The port registers' clock spread at the top, last measured on the build
  of run r15 (43.8 ps at SS against 32, run r16).
- The bench's twelve runs took 79 s in the sign-off command's bench check,
  against the 40 s budget.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- The top's own cells (103,013 synthesized) are over the plan's 72,000
  ceiling, under the size check's 108,000.
- In the ECO stage the first repair and the slew repair work on estimates,
  since the layout tool keeps timing on its estimates after an extraction
  until the SPEF is read back, and the stage runs no slew repair after its
  last round of repair on the extracted wires.
- The walker's discard queue repeats the logic of its granted queue, which
  one module could serve.
- Weaknesses found by probes and reading, which no run shows, are listed
  in `doc/verification.rst`.

The sign-off command's runs of run r19, excerpts (`runs/r19_layout_round.rst`
has more):

```
ibuf_port, whole run, -j 6, on the partition of runs r17 to r19:
PASS  slack, ir, drc, routing, sdc, constrained, exceptions, clocks
PASS  mutants      2 of 2 items passed
SIGNOFF PASS ibuf_port: 27 passed

ibuf_top, --only bench,coverage,mutants,goals -j 4:
PASS  coverage, bench (the runs took 79 s), mutants
OPEN  goals        fail bench_out_gbps: 1561.4 (at least 1600)
```

The top's whole run on the build of run r18 (`-j 10`, stopped in its
audits; routing, levels and goals had not reported), excerpt:

```
PASS  lock, size, design, structure, bench, coverage, equiv, gatesim,
      mutants, rtl, lvs, power, crossings, placement, grid, parasitics,
      corners
PASS  drc          the deck ran on 720 of the die's 3600 windows
FAIL  electrical   13 of 14 items passed: the one failure is the stale
                   pending row ibuf_top:electrical, since removed
OPEN  slack        fail setup/func/SS: -0.096635 ns, 1964 of 62156
                   endpoints miss
FAIL  ir           fail drop/VSS: 1.5791 % (at most 1.2) at
                   clkbuf_9_5__f__14218_ (432.918, 246.78)
```

Figures below come from run r18 (`runs/r18_layout_round.rst`), the last
routed top, unless another run is named. The partition's figures are those
of its build, byte for byte that of runs r17 to r19.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6, the second of two blocks freed in consecutive cycles included, on all four ports | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | +4.0 ps setup and +3.4 ps hold in the whole sign-off run; +4.8 ps by the layout tool after the ECO stage | met |
| core clock at SS, top | 640 ps; placed within 32 ps | -23.8 ps placed, -96.7 ps after the tree, -430.3 ps globally routed (setup not repaired), -105.3 ps after the ECO stage by the layout tool; the sign-off timer reads -96.6 ps at SS on 1,964 of 62,156 endpoints, and +56.0 ps at TT | open |
| partition cells | about 62,000 | 88,689 synthesized | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 103,013 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 68% (20,255 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 14.1% partition and 26.8% top, placed | met |
| hold buffers | under 7% of cell area | 1.70% partition, 8.30% top, routed | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 1,831 router violations after the route stage, none after the ECO stage's reroutes and rounds | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -44.9 to -17.8 ps (data SRAMs), -30.9 to -8.9 ps (link SRAMs) against the chip's mean, flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 590.7 ps, chip skew 112.8 ps (94.5 ps at FF), partition skew 24.4 ps, flat at SS | met |
| port registers' clock arrival | within 30 ps of the mean (sign-off limit 32 ps) | partition 9.7 ps at SS; top not measured on this build (its clock audit did not end), 43.8 ps at SS on the build of run r15 (run r16) | open at the top |
| DRC | no marker beyond a stock block's | none at either level, on 65 of 324 windows of the partition and 720 of 3,600 of the top | met |
| static IR drop | 0.8% partition, 1.2% top, 2.0% together | partition 0.40% VDD and 0.36% VSS; top 1.07% VDD and 1.58% VSS | open at the top |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 15 of 20 at each level | met |
| coverage | 90% of lines and branches | partition 99.8% lines and 98.1% branches; the top's coverage check passes | met |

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
| `make test` | the CI checks: the bench and its coverage through the sign-off command at both levels, the mutants, both levels through placement, early sign-off on the placed designs, the floorplan and scan check, both levels to GDS with their hand-off views, the flow gate against `signoff/pending`, the scan shift and reset checks, flat timing and the clock targets, and the equivalence check of each level's last netlist |
| `make layout` | both levels to GDS and their hand-off views, into `build/` |
| `make handoff` | the hand-off views of both levels from their final layouts: GDS, LEF, Liberty at SS, TT and FF, the netlist with power pins, SPEF at the slow and fast corners and the SDC of both modes (Integration notes, Hand-off views) |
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
