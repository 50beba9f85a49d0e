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

*The placed top level of run r20 (layout r22, commit 4b4f88e), drawn by
`make picture` (cells and macros, no nets); its placement is that of layout
r19d byte for byte, since the layouts of this run differ from the clock
tree on: the partitions along the south edge, the write channel above them,
the data banks in the macro row with the link SRAM cluster at the centre,
standing on the write channel with the buffer manager's cells above it, and
the buffer manager and north registers in the north band.*

## Status

The design is **not signed off**. The partition `ibuf_port` passes its
whole sign-off run (**SIGNOFF PASS**, run r19, on its build of runs r17 to
r20, which this run's stages made again byte for byte); the top does not.
The RTL is the one frozen at commit 3967c03 with the fixes for the seven
faults of run r17. The die outline is 1,198.48 x 299.62 um (359,089 um2),
4:1 with its long edges east and west (derived in `doc/floorplan.rst`).
Both levels go through routing and the ECO stage to GDS, with no router
violation left, are extracted, and have their hand-off views written. The
top does not meet 640 ps at SS after routing. Every open item stands in
`signoff/pending` with its reason.

The figures below come from run r20 (`runs/r20_layout_round.rst`): the
layout of commit 4b4f88e at eight threads (layout r22), and the checks run
on it at that commit and the commits after it, which change only documents,
the pending list and the sign-off record. The top's sign-off ran as pieces
with `--only`, side by side, each with its own folder; the SDC,
constraint, exception and clock audits did not run to their end (Open,
below), and neither did routing and DRC (Open).

Closed in this state:

- The top's static IR drop is within its 1.2% share on both rails: 1.05%
  on VSS (1.27% on run r19) and 1.07% on VDD, by the sign-off IR check.
  The check passes (run r20). The tree stage now moves every clock
  driver 3 um clear of a macro's side, where a row's rails are fed from
  one side, before the clock nets are routed. Both levels together read 1.41% on VSS and 1.48% on VDD.
- CI's early sign-off of the top passes again: the top's constraints take
  no link-clock latency where the partition has no timing arcs yet.
- The link inputs meet setup in flat timing (+115.0 ps at SS), with their
  budgets counted from the partition's mean receive-register arrival.
- Hold buffers take 5.57% of the top's cell area, within the 7% target.
- The release registers' recovery (+78.5 ps), the AHB slave's crossings
  and the scan ports' bounds meet in flat timing, and functional hold
  passes flat at both corners (+14.9 ps at SS, +2.4 ps at FF).
- The top's layout routes with no router violation after the ECO stage.
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels.
- The partition's whole sign-off run passes every check in both modes
  (run r19): setup and hold by the sign-off timer, DRC on its sampled
  windows, routing, IR, the SDC, constraint, exception and clock audits, and
  mutants at 27 of 30 and 15 of 20 in control logic.
- At the top, the bench, coverage and mutant checks pass (run r20):
  27 of 30 mutants over all modules and 15 of 20 in control logic.
- At the top, the sign-off command's lock, size, design, structure,
  equivalence, crossing, gate-level simulation, RTL, power, grid,
  placement, macro, levels, record, electrical, parasitics, corner and LVS
  checks pass on this build (run r20), and its timer meets hold at every
  corner in both modes (worst +3.3 ps at FF).
- The bench holds a check for each of the seven faults of run r17, and the
  RTL passes all of them. Every default run passes.
- `make handoff`, part of `make layout`, writes both levels' hand-off
  views: GDS, LEF, Liberty at SS, TT and FF, the netlist with power pins,
  SPEF at the slow and fast corners, the SDC of both modes, and each
  clock's mean register arrival at each corner, from which port budgets
  count.

Open:

- The top's SDC, constraint, exception and clock audits have not run to
  their end on layout r22: they stopped with write errors when the
  machine's disk filled, 108 minutes into their runs, and a run of them
  takes about four hours after a layout (the six timing sessions, then one
  audit a mode of about 85 minutes), more than was left of the session.
  The port registers' clock spread at the top is unmeasured on this build;
  on the build of run r15 (audits of run r16) it was 43.8 ps at SS
  against 32.
- The top's routing and DRC checks have not reported on layout r22. Their
  first piece was killed for memory beside LVS, the second stopped when the
  disk filled, and the third was stopped when the session's time ran out,
  in DRC's window 39 of 720 (about 90 s a window with two cores, one of them on the
  routing check) and in the routing check's tiles. On run r18 the top's DRC
  found nothing on 720 of 3,600 windows, and layout r22 leaves no router
  violation after its ECO stage.
- Timing at the top: the sign-off timer reads -151.5 ps at SS and
  +18.3 ps at TT on the walkers' block requests into the link SRAMs' read
  addresses; -156.0 ps after the ECO stage by the layout tool and
  -155.8 ps in flat timing, on the same paths (-135.8 ps after the ECO
  stage on layout r19d, whose clock drivers stood by the macros' sides).
- The SRAM clock pins arrive 7 to 40 ps before the chip's mean register
  arrival at SS against the plan's 60 +/- 15 ps, up to 38.3 ps outside it
  (28.4 ps before the fault round, 30.4 ps on layout r19d). The tree stage
  aims 10 ps after the plan, because an earlier SRAM clock costs the link
  SRAMs' read addresses, the top's critical paths, their setup, and on
  layout r22 the SRAM pins came 7 to 14 ps later than on r19d.
- Flat shift hold: -531.2 ps at SS on the north outputs and -394.3 ps at
  FF on the top's grant transit registers into `u_port3`'s (-552.2 and
  -381.6 ps before the fault round), since in shift the partitions'
  registers come late through their own scan clock trees, which their
  views do not show.
- The bench's twelve runs took 48 s in the sign-off command's bench check
  (run r20), against the 40 s budget.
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

The sign-off command's runs, excerpts (`runs/r20_layout_round.rst` has
more):

```
ibuf_port, whole run, -j 6, run r19, on the partition of runs r17 to r20:
PASS  slack, ir, drc, routing, sdc, constrained, exceptions, clocks
PASS  mutants      2 of 2 items passed
SIGNOFF PASS ibuf_port: 27 passed

ibuf_top, --only bench,coverage,mutants,goals -j 4, run r20:
PASS  bench        21 of 21 items passed (the runs took 48 s in all)
PASS  coverage, mutants
OPEN  goals        fail bench_out_gbps: 1561.4 (at least 1600)

ibuf_top, on layout r22, in pieces (--only), run r20:
PASS  lock, size, design, structure, equiv, crossings, gatesim, rtl
PASS  placement, grid, macros, levels, record, power
PASS  electrical, parasitics, corners
PASS  lvs          7 of 7 items passed
OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.15153 ns (at least 0), u_bufmgr.gen_walker[1].
        u_walker.ask_block[7]$_SDFF_PP0_/QN to u_bufmgr.gen_bank[1].
        u_link_bank.u_sram.u_macro/raddr_in[1]; 1461 of 62156 endpoints miss
PASS  ir           2 of 2 items passed (power, ir again after the pending
        row ibuf_top:ir:drop/VSS was removed; drops 1.0739 % on VDD,
        7.52 mV, and 1.0477 % on VSS, 7.33 mV, at most 1.2)
stopped by a full disk: sdc, constrained, exceptions, clocks (not run
        again); routing and drc (run again, stopped unended)
```

Figures below come from run r20 (layout r22, `runs/r20_layout_round.rst`)
unless another run is named. The partition's figures are those of its
build, byte for byte that of runs r17 to r20.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6, the second of two blocks freed in consecutive cycles included, on all four ports | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | +4.0 ps setup and +3.4 ps hold in the whole sign-off run; +4.8 ps by the layout tool after the ECO stage | met |
| core clock at SS, top | 640 ps; placed within 32 ps | -10.0 ps placed, -116.7 ps after the tree, -667.7 ps globally routed (setup not repaired), -156.0 ps after the ECO stage by the layout tool; the sign-off timer reads -151.5 ps at SS and +18.3 ps at TT; flat timing reads -155.8 ps at SS | open |
| partition cells | about 62,000 | 88,689 synthesized | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 103,013 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 68% (20,255 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 14.1% partition and 26.8% top, placed (run r18) | met |
| hold buffers | under 7% of cell area | 1.70% partition, 5.57% top, routed | met |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 888 router violations after the route stage, none after the ECO stage's reroutes and rounds | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -40.3 to -6.7 ps (data SRAMs), -20.9 to -7.0 ps (link SRAMs) against the chip's mean, flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 610.9 ps, chip skew 105.7 ps (79.6 ps at FF), partition skew 24.4 ps, flat at SS | met |
| port registers' clock arrival | within 30 ps of the mean (sign-off limit 32 ps) | partition 9.7 ps at SS; top not measured on this build (its clock audit did not run), 43.8 ps at SS on the build of run r15 (run r16) | open at the top |
| DRC | no marker beyond a stock block's | none in the partition, on 65 of 324 windows; the top's not run on this build (none on 720 of 3,600 windows on run r18) | open at the top |
| static IR drop | 0.8% partition, 1.2% top, 2.0% together | partition 0.40% VDD and 0.36% VSS; top 1.07% VDD and 1.05% VSS; together 1.48% and 1.41% | met |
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
