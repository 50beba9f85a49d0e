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

*The placed top level of run r17 (commit 7c20f39), drawn by `make
picture` (cells and macros, no nets): the partitions along the south edge,
the write channel above them, the data banks in the macro row with the link
SRAM cluster at the centre, standing on the write channel with the buffer
manager's cells above it, and the buffer manager and north registers in
the north band.*

## Status

The design is **not signed off**. The partition `ibuf_port` passes its
whole sign-off run (**SIGNOFF PASS**, run r17); the top does not. The RTL
is the one frozen at commit 3967c03 with the fixes for the seven faults of
run r17. The die outline is 1,198.48 x 299.62 um (359,089 um2), 4:1 with
its long edges east and west (derived in `doc/floorplan.rst`). Both levels
go through routing and the ECO stage to GDS in every build, with no router
violation left, are extracted, and have their hand-off views written. The
top does not meet 640 ps at SS after routing. Every open item stands in
`signoff/pending` with its reason. The figures of the lists below come from
run r17 (`runs/r17_fault_round.rst`) unless another run or a trial is
named.

Closed in this state:

- The bench holds a check for each of the seven faults of run r17, and
  the RTL passes all of them: the ports stay in reset until the free
  lists are built, so no beat is taken and no credit given before a block
  can be; a read that `core_rst_n` meets ends with ERROR or its own value;
  HIGH_LIMIT 0 serves one high packet between low opportunities; the
  second of two blocks freed in consecutive cycles gets its credit within
  6 cycles; QUOTA_CHARGE counts each commit once; discards are walked
  apart from granted packets, whatever the crossbar does with its grants;
  and packets within credit are stored with the free blocks in any four
  banks. Every default run passes, `odd_banks` and `discard_flood` among
  them.
- The bench forgives no packet after a core reset beyond the documented
  ready point (133 core cycles, then seven `rx_clk` edges).
- `make handoff`, part of `make layout`, writes both levels' hand-off
  views: GDS, LEF, Liberty at SS, TT and FF, the netlist with power pins,
  SPEF at the slow and fast corners, and the SDC of both modes.
- The partitions' timing views are written from the extracted wires, and
  the chip's core_clk skew is 86.5 ps at SS against 120.
- CI runs the coverage check at both levels. A CI trial of commit b3e12fc
  from a fresh clone with an empty HOME passed 11 of its 12 steps in 113
  minutes on a busy machine, and reproduced the top's DEF byte for byte;
  its mutants step failed on the top's draw, which `signoff/pending`
  lists.
- The top's RTL-check exception names only the three scheduler registers
  that its reason covers, and the check passes on the rest.
- The partition's whole sign-off run passes every check in both modes:
  setup +4.0 ps and hold +3.4 ps by the sign-off timer, DRC on its sampled
  windows, routing, IR (0.40% on VDD, 0.36% on VSS), the SDC, constraint,
  exception and clock audits, and mutants at 27 of 30 and 15 of 20 in
  control logic (run r17). Its figures, the bench's among them, are in
  `runs/signoff.csv`.
- The partition's setup repair may rebuild logic from its cones at a price
  of 20, as the top's does. The partition places at +11.7 ps and ends the
  ECO stage at +4.8 ps.
- The top places within its 32 ps bound (-0.6 ps), and meets hold after
  the ECO stage.
- At the top, the sign-off command's lock, size, design, structure,
  bench, coverage, equivalence, crossing, RTL and LVS checks pass on the
  build of run r17, the release registers and the slave's answer among
  the crossings.
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels on the build of run r17.

Open:

- Timing at the top: -191.6 ps after the ECO stage by the layout tool, on
  the read crossbar's valid-to-data hop (424 ps of buffers over 452 um),
  then the walkers' link read addresses and the allocator (-100 to -131
  ps), which placed with slack. Hold repair in the flow's shift mode
  lengthens two paths of the AHB slave's crossing to hclk by about 400 ps,
  past their 640 ps bound. The sign-off timer has not judged this build
  (its slack, electrical, routing and IR checks did not end), so the top's
  timing here is the layout tool's.
- The top's mutant draw catches 25 of 30 over all modules, under the 85%
  bar (CI trial of commit b3e12fc), and the bench holds no case that
  catches one of the five survivors.
- The top's DRC, gate-level simulation and SDC, constraint, exception and
  clock audits did not run on the build of run r17; their last passes, and
  the port-register skew miss (43.8 ps at SS against 32), are from the
  build of run r15 (runs r15 and r16).
- Flat timing of the chip misses functional setup by 730.1 ps on scan
  ports into and out of `u_port3` against their 3,200 ps bound in
  functional mode, whose routes carry chains of about 50 small buffers,
  and by 281.3 ps on the recovery of the partitions' core reset
  synchronizers from their release registers, which the build of run r17
  places beside the buffer manager rather than beside the partitions (the
  synchronizers' own stages take a late release).
  Shift hold misses by 564.3 ps, since in shift the partitions' registers
  come late through their own scan clock trees. Functional hold passes.
- The SRAM clock pins arrive 16 to 46 ps before the chip's mean register
  arrival against the plan's 60 +/- 15 ps, and hold buffers take 8.06% of
  the top's cell area against 7%.
- The bench's twelve runs took 65 to 70 s in the sign-off command's bench
  check on the busy machine of run r17, against the 40 s budget; scaled by
  cycles from the quiet run r14 they take about 42 s.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- The top's own cells (103,177 synthesized) are over the plan's 72,000
  ceiling, under the size check's 108,000.
- In the ECO stage the first repair and the slew repair work on estimates,
  since the layout tool keeps timing on its estimates after an extraction
  until the SPEF is read back, and the stage runs no slew repair after its
  last round of repair on the extracted wires (run r16).
- The walker's discard queue repeats the logic of its granted queue, which
  one module could serve; the two stay apart, which keeps the placed
  walkers of run r17.
- Weaknesses found by probes and reading, which no run shows, are listed
  in `doc/verification.rst`.

The sign-off command on the routed partition of run r17 (whole run) and
on the routed top of run r17 (the checks that ended), excerpts
(`runs/r17_fault_round.rst` has more):

```
ibuf_port, whole run, -j 5:
PASS  slack        36 of 36 items passed
PASS  mutants      all 90 % (at least 85), 27 of 30 caught;
                   control 75 % (at least 70), 15 of 20 caught
PASS  ir           drop/VDD 0.404 %, drop/VSS 0.360 % (at most 0.8)
PASS  drc          the deck ran on 65 of the die's 324 windows
SIGNOFF PASS ibuf_port: 26 passed

ibuf_top, --only runs:
PASS  lock, size, design, structure, bench, coverage, equiv
PASS  crossings    9 of 9 items passed
PASS  rtl          7 of 7 items passed
PASS  lvs          7 of 7 items passed
FAIL  mutants      all 83.333 % (at least 85), 25 of 30 caught
                   (CI trial of commit b3e12fc; listed in signoff/pending)
```

Figures below come from run r17: the build of both levels at commit
7c20f39 (eight threads, as in CI), except where a run record is named. No
commit since has changed the RTL, constraints or flow.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6, the second of two blocks freed in consecutive cycles included | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | +4.0 ps setup and +3.4 ps hold in the whole sign-off run; +4.8 ps by the layout tool after the ECO stage | met |
| core clock at SS, top | 640 ps; placed within 32 ps | -0.6 ps placed, -104.9 ps after the tree, -385.1 ps globally routed (setup not repaired), -191.6 ps after the ECO stage by the layout tool; the sign-off timer has not judged this build | open |
| partition cells | about 62,000 | 88,689 synthesized | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 103,177 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 68% (20,255 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 14.1% partition and 28.1% top, placed | met |
| hold buffers | under 7% of cell area | 1.70% partition, 8.06% top, routed | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 1,414 router violations after the route stage, none after the ECO stage's reroutes and rounds | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -45.6 to -16.1 ps (data SRAMs), -38.9 to -22.5 ps (link SRAMs) against the chip's mean, flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 559.9 ps, chip skew 86.5 ps (76.2 ps at FF), partition skew 24.4 ps, flat at SS | met |
| port registers' clock arrival | within 30 ps of the mean (sign-off limit 32 ps) | partition 9.7 ps at SS (run r17); top not measured on this build, 43.8 ps at SS on the build of run r15 (run r16) | open at the top |
| DRC | no marker beyond a stock block's | partition none, on 65 of 324 windows (run r17); top not run on this build, none on 720 of 3,600 windows of the build of run r15 (run r16) | met at the partition, not run on the top |
| static IR drop | 0.8% partition, 1.2% top, 2.0% together | partition 0.40% VDD and 0.36% VSS (run r17); top not judged on this build, 1.07% VDD and 1.13% VSS on the build of run r15 | met at the partition |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 15 of 20 (run r17); top 25 of 30, control passing (CI trial of commit b3e12fc) | open at the top |
| coverage | 90% of lines and branches | partition 99.8% lines and 98.1% branches (run r17); the top's coverage check passes (run r17) | met |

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
