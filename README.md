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
whole sign-off run (**SIGNOFF PASS**); the top does not. The RTL is the
one frozen at commit 3967c03 with the fixes for the seven faults of run
r17. The die outline is 1,198.48 x 299.62 um (359,089 um2), 4:1 with its
long edges east and west (derived in `doc/floorplan.rst`). Both levels go
through routing and the ECO stage to GDS in every build, with no router
violation left, are extracted, and have their hand-off views written. The
top does not meet 640 ps at SS after routing. Every open item stands in
`signoff/pending` with its reason. The figures below come from run r18
(`runs/r18_layout_round.rst`): the layout of commit 22866ff at eight
threads, signed off at commit b9a2867, which changes only the bench,
documents and the pending list. The partition of that build is byte for
byte that of run r17 (`runs/r17_fault_round.rst`).

Closed in this state:

- Each partition's release register stands beside its `core_rst_n` pin,
  and its path to the partition's core reset synchronizers meets the
  one-period bound in flat timing (+20.6 ps at SS).
- The AHB slave's crossings between `hclk` and `core_clk` meet their
  640 ps bound in flat timing (+92.6 ps from `hclk`, +289.5 ps from
  `core_clk`). In shift the slave's `hclk` registers are clocked within
  9 ps of its `core_clk` registers (after the tree, at SS), so hold
  repair no longer pads the crossings.
- The scan ports meet their 3,200 ps functional bound in flat timing
  (+1,010.6 ps on `scan_in`, +442.3 ps on `scan_out`), which the flow's
  own mode now applies too.
- The bench holds a check for each of the seven faults of run r17, and the
  RTL passes all of them. Every default run passes.
- The top's mutant draw catches 27 of 30 over all modules and 15 of 20 in
  control logic, with the split-end credit check on all four ports and two
  pushes to one free list in a cycle in the `latency` run.
- The bench forgives no packet after a core reset beyond the documented
  ready point (133 core cycles, then seven `rx_clk` edges).
- `make handoff`, part of `make layout`, writes both levels' hand-off
  views: GDS, LEF, Liberty at SS, TT and FF, the netlist with power pins,
  SPEF at the slow and fast corners, and the SDC of both modes. The
  partitions' timing views come from the extracted wires, one session a
  corner.
- The partition's whole sign-off run passes every check in both modes:
  setup +4.0 ps and hold +3.4 ps by the sign-off timer, DRC on its sampled
  windows, routing, IR (0.40% on VDD, 0.36% on VSS), the SDC, constraint,
  exception and clock audits, and mutants at 27 of 30 and 15 of 20 in
  control logic. Its figures are in `runs/signoff.csv`.
- The top places within its 32 ps bound (-23.8 ps) and meets hold after
  the ECO stage.
- At the top, the sign-off command's lock, size, design, structure, bench,
  coverage, equivalence, gate-level simulation, mutant, RTL, LVS, power,
  crossing and DRC checks pass (DRC on 720 of the die's 3,600 windows).
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels.
- A CI trial of commit b3e12fc from a fresh clone with an empty HOME
  reproduced the top's DEF byte for byte (run r17).

Open:

- Timing at the top: -96.6 ps at SS by the sign-off timer, on 1,964 of
  62,156 setup endpoints (-105.3 ps after the ECO stage by the layout
  tool). The worst paths run from bank 8's free-list refill and the
  walkers' block requests to other banks' free lists and the link SRAMs'
  read addresses, and through the read crossbar's valid-to-data hop. At TT
  setup passes (+56.0 ps), and hold passes at every corner in both modes.
- Static IR drop at the top: 1.58% on VSS against 1.2%, at a clock buffer
  in the first row above the macro row (x = 433 um); VDD reads 1.07%.
- The top's SDC, constraint, exception and clock audits did not end on
  this build. The sign-off command runs them after its six timing
  sessions, one mode at a time for about 85 minutes each, and the run was
  stopped during the shift audit to close the session. Its routing, levels
  and goals checks had not reported by then either, and a separate run of
  those three was stopped in its routing check. Their last results are from the build of
  run r15 (run r16): each passed but the port registers' clock spread
  (43.8 ps at SS against 32).
- Flat timing misses functional setup on the link inputs by up to 194.6 ps
  (all four ports). Each input crosses about 450 ps of hold buffers at the
  top, which the top's own timing asks for because the partitions' views
  hide the receive registers and the constraints count the 30 ps hold
  budget from the `rx_clk` pin. Flat timing counts the budgets from the
  mean register arrival and finds the buffers too long. Shift hold misses
  by 572.7 ps, since in shift the partitions' registers come late through
  their own scan clock trees. Functional hold passes.
- The SRAM clock pins arrive 9 to 45 ps before the chip's mean register
  arrival against the plan's 60 +/- 15 ps, and hold buffers take 8.30% of
  the top's cell area against 7%.
- The bench's twelve runs took 76 s in the sign-off command's bench check,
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

The sign-off command on the routed partition and top of run r18, excerpts
(`runs/r18_layout_round.rst` has more):

```
ibuf_port, whole run, -j 6:
PASS  slack        36 of 36 items passed
PASS  ir           drop/VDD 0.404 %, drop/VSS 0.360 % (at most 0.8)
PASS  drc          the deck ran on 65 of the die's 324 windows
SIGNOFF PASS ibuf_port: 27 passed
ibuf_port, --only bench,coverage,gatesim,mutants, commit b9a2867:
PASS  mutants      all 90 % (at least 85), 27 of 30 caught;
                   control 75 % (at least 70), 15 of 20 caught

ibuf_top, whole run, -j 10 (stopped in its audits; routing, levels
and goals had not reported):
PASS  lock, size, design, structure, bench, coverage, equiv, gatesim
PASS  mutants      all 90 % (at least 85), 27 of 30 caught;
                   control 75 % (at least 70), 15 of 20 caught
PASS  rtl, lvs, power, crossings, placement, grid, parasitics, corners
PASS  drc          the deck ran on 720 of the die's 3600 windows
FAIL  electrical   13 of 14 items passed: the one failure is the stale
                   pending row ibuf_top:electrical, since removed
OPEN  slack        fail setup/func/SS: -0.096635 ns, 1964 of 62156
                   endpoints miss
FAIL  ir           fail drop/VSS: 1.5791 % (at most 1.2) at
                   clkbuf_9_5__f__14218_ (432.918, 246.78)
```

Figures below come from run r18 (`runs/r18_layout_round.rst`) unless
another run is named. The partition's figures are those of its build,
byte for byte that of run r17.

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
