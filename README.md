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

*The placed top level of commit e8712cb (run r13; run r14 places the same
cells in the same places), drawn by `make picture`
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
through routing and the ECO stage to GDS in every build, pass the sign-off
command's routing check, and are extracted. Neither level meets
640 ps at SS after routing. Every open item stands in `signoff/pending`
with its reason.

Closed in this state:

- The top's ECO stage makes a second round once its route has closed
  (run r14): drivers of SRAM clock pins move off the macros' edges, slew is
  repaired on the extracted wires, and rounds of repair on those wires
  follow. The sign-off command's IR check now passes at the top (1.10% on
  VDD and 1.17% on VSS against 1.2%, where run r13 read 1.32% and 1.40%),
  its slew check passes in every mode and corner (21 pins over in run r13),
  and setup at SS went from -109 to -101.8 ps by the sign-off timer.
- On the routed top of run r14 every sign-off check that ran to its end
  passes but slack, the output rate goal and the levels check, which
  waits for the partition's own pass (excerpt below). The electrical check
  failed only on its pending row, which no longer matched a miss and is
  gone. The SDC, constraint, exception and clock checks have not reported
  on a routed top in any run: their audit sessions take about an hour
  each at the top, and they were stopped. CI's early check passes the
  first two on the placed top.
- The sign-off command's routing check passes at both levels (run r14):
  it checks the die in strips on two tilings, and the markers of the
  first tiling (665 at the top, 275 in the partition) do not stand.
- The partition's whole sign-off run on its present layout (run r14)
  passes 23 checks in both modes, DRC on its sampled windows, routing, IR,
  clocks, SDC, constraints and exceptions among them. It fails on one
  port without a buffer (`chain_credit`) and on its record, and misses
  setup by 0.27 ps and the mutants bar by one (25 of 30).
- The IR drops of both levels add up to 1.49% on VDD and 1.64% on VSS
  against 2.0% (`checks/ir_share.py` on the two runs' reports).
- The router closes the top's route: 609 violations after the route stage,
  none after the ECO stage's first round, and none after its second.
- Flat timing of the whole chip and the clock targets across the hierarchy
  run on every build (run r14 below). Insertion is 584.6 ps at SS against
  650, the partitions' skew 29.3 ps against 60 and the receive trees pass.
- Mutants: 26 of 30 over all modules and 14 of 20 in control logic, both
  bars met, with the bench of commit 2f2b534 on the frozen RTL.
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels on the build of run r14.
- Packets within credit are not lost when the free blocks lie in six banks
  of one column pair (`+test=few_banks`).
- Coverage over all runs: 99.8% of lines and 97.9% of branches (run r09),
  and the coverage check passes on the top.
- The bench's eleven runs take 33.5 s together in the sign-off command on
  a quiet machine, against the 40 s budget (47 s with the machine busy).
- CI passed all 12 steps on commit 91ba5b8 in a trial from a fresh clone
  with an empty HOME (about 75 minutes).

Open:

- Two directed runs fail on the frozen RTL and stay in the bench as known
  misses, outside the default runs (`doc/verification.rst`, Known misses):
  `+test=odd_banks` (free blocks only in four banks lose packets within
  credit in bursts from all four ports) and `+test=discard_flood` (bad-VCRC
  bursts while slow grants hold requests overflow a port's discard queue).
- Timing at the top: -49.0 ps after placement, outside the 5% bound that
  run r12 met (-14.5 ps), -104.0 ps after the clock tree and -97.0 ps after
  the ECO stage by the layout tool. The sign-off timer reads -101.8 ps at SS
  on 1,495 of 59,941 endpoints: hops of the read crossbar, the write
  stations into the data SRAMs, the chain queues and walkers into the link
  SRAMs, and the AHB crossing's one-period bound (-12.8 ps), whose path
  carries hold buffers for shift mode. TT and FF meet setup.
- Shift mode at the top misses hold at FF by 4.5 ps on two AHB read data
  registers and by 21 ps on the output `scan_out[0]`.
- Clocks: the top's registers arrive about 28 ps before the partitions',
  so the chip's core_clk skew is 134.7 ps at SS against 120, and the SRAMs,
  placed 46 to 72 ps before the top's own registers, read 73 to 102 ps
  before the chip's mean against the plan's 60 +/- 15. Hold buffers take
  8.45% of the top's cell area against 7%, on the write stations, the
  partitions' inputs and the scan inputs alike.
- Flat timing of the chip misses functional setup by 96.8 ps and hold by
  up to 34.0 ps on the north outputs, and shift hold by 555.4 ps, since in
  shift the partitions' registers come about 650 ps after the top's
  through their own scan clock trees, which the partitions' views do not
  show to the top's sign-off.
- The top's DRC has not run: a whole run takes about 13 hours at four
  cores.
- The partition misses setup by 0.27 ps on one input in its whole sign-off
  run (r14), and by 6.5 ps on an arbiter path by the layout tool. Its input
  `chain_credit` meets a gate with no buffer, its mutants reach 25 of 30
  against 26 needed, and runs/signoff.csv lacks its bench figures.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- The top's own cells (99,881 synthesized) are over the plan's 72,000
  ceiling.
- Weaknesses found by probes and reading, which no run shows, are listed
  in `doc/verification.rst`.

The sign-off command on the routed top of run r14 (every check but DRC),
excerpt (`runs/r14_routed_repair.rst` has more):

```
PASS  lock, size, design, structure, bench, equiv, coverage, placement,
      gatesim, mutants, rtl, grid, lvs, crossings, power, parasitics,
      corners, ir
FAIL  electrical   13 of 14: every slew and capacitance item passes; the
                   pending row no longer matched a miss (removed)
OPEN  slack        39 of 42: setup/func/SS -101.8 ps, 1495 of 59941
                   endpoints; hold/shift/FF -4.5 ps, 2 endpoints;
                   output_hold/shift/FF -21.2 ps on scan_out[0]
ERROR sdc, constrained, exceptions, clocks, macros: their sessions were
      stopped after 3 h 10 min, when the exceptions audit of shift mode at
      SS had run for an hour and the functional one waited, and the macros
      check's model of the partition was being built
```

The routing check of that run went on after the stop and passed on its
items (it failed only on the pending row, which is gone). `levels` fails,
since the partition has not passed a whole run of its own, and `goals` is
open on the output rate.

Figures below come from run r14: the build of both levels at commit 6265b56
(eight threads, as in CI; the partition and the top up to its route are
byte for byte those of run r13) and the bench of commit 2f2b534, except
where a run record is named.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | -0.27 ps on one input in the sign-off run, hold met by 4.7 ps (whole run, r14); -6.5 ps by the layout tool after the ECO stage | open |
| core clock at SS, top | 640 ps; placed within 32 ps | -49.0 ps placed, -104.0 ps after the tree, -282.8 ps globally routed (setup not repaired), -97.0 ps after the ECO stage by the layout tool; sign-off timer on the extracted top: -101.8 ps at SS on 1,495 of 59,941 endpoints, TT and FF met | open |
| partition cells | about 62,000 | 87,458 synthesized, 107,077 routed (r09) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 99,881 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 66.4% (19,885 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 7.3% partition and 29.5% top, placed | met |
| hold buffers | under 7% of cell area | 2.65% partition, 8.45% top, routed | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 609 router violations after the route stage, none after the ECO stage's two rounds; the sign-off command's routing check passes | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -73.1 to -100.6 ps (data SRAMs), -84.1 to -101.5 ps (link SRAMs) against the chip's mean, flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 584.6 ps, chip skew 134.7 ps (101.0 ps at FF), partition skew 29.3 ps, flat at SS | open: chip skew |
| static IR drop | 0.8% partition, 1.2% top, 2.0% together | partition 0.39% VDD and 0.47% VSS, top 1.10% VDD and 1.17% VSS, together 1.64% at most (run r14) | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 14 of 20 in the sign-off run of r14, with the bench of 2f2b534 | met |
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
