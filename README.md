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

*The placed top level of commit e8712cb (run r13; runs r14 and r15 place
the same cells in the same places), drawn by `make picture`
(cells and macros, no nets): the partitions along the south edge, the write
channel above them, the data banks in the macro row with the link SRAM
cluster at the centre, standing on the write channel with the buffer
manager's cells above it, and the buffer manager and north registers in
the north band.*

## Status

The design is **not signed off**. The partition `ibuf_port` passes its
whole sign-off run (**SIGNOFF PASS**, run r15); the top does not. The RTL
is **frozen** at commit 3967c03: from here on an RTL change needs a reason
from a report, a review or a failing test. The die outline that the
partitions at 68% and the top's track budgets call for is 1,198.48 x
299.62 um (359,089 um2), 4:1 with its long edges east and west (derived in
`doc/floorplan.rst`). Both levels go through routing and the ECO stage to
GDS in every build, with no router violation left, and are extracted. The
top does not meet 640 ps at SS after routing. Every open item stands in
`signoff/pending` with its reason.

Closed in this state:

- The partition's whole sign-off run on the build of run r15 passes every
  check in both modes: setup +3.4 ps and hold +5.7 ps by the sign-off
  timer, every input port on a buffer, DRC on its sampled windows, routing,
  IR (0.39% on VDD, 0.47% on VSS), the SDC, constraint, exception and clock
  audits, and mutants at 27 of 30 and 16 of 20 in control logic. Its
  figures, the bench's among them, are in `runs/signoff.csv`.
- The flow holds the buffers on input ports through every repair, since
  setup repair at global route had taken out both buffers of the
  partition's `chain_credit`.
- The ECO stage closes the route where the route stage leaves violations,
  by routing again the nets that the router names (run r15).
- The bench's quota and arbitration scripts catch two more mutants of the
  partition's draw; the three left cannot be seen at the ports
  (`doc/verification.rst`, Partition draw).
- The top's DRC passes on the build of run r15: no marker outside the
  rules that stock blocks break, on 720 of the die's 3,600 windows (the
  sign-off command's sample), in 65 minutes at 12 cores (run r16).
- The top's SDC, constraint and exception audits pass on the routed top
  of run r15, in both modes (3 h 43 min with the clock check, run r16).
  Every check of the sign-off command has now run on that build of the
  top, in three runs.
- At the top, every sign-off check passes but slack, the output rate
  goal, port-register skew and one slew item (excerpt below). `levels`
  passes now that the partition has its own passing run, and the
  routing, IR, LVS and macro checks pass on this build.
- The IR drops of both levels add up to 1.46% on VDD and 1.60% on VSS
  against 2.0% (`checks/ir_share.py` on the two runs' reports).
- CI passed all 12 steps on commits 5950443 and 908e0f2 in trials from a
  fresh clone with an empty HOME (about 90 minutes beside the top's DRC
  run, and 74 minutes on a quiet machine). The CI
  run before it had stopped at a database write, on a disk with 4.5 GB
  free, and `.ci/run` now stops at once, with the figure, when `build/`
  has less than 16 GB free (run r16).
- Equivalence with the RTL proved for both levels' last netlists; scan
  shift through every chain and the four-state reset check pass at both
  levels on the build of run r15.
- Mutants at the top: 26 of 30 over all modules and 14 of 20 in control
  logic, both bars met.
- Coverage over all runs: 99.9% of lines and 98.1% of branches at the
  partition (CI's function step on commit c15f718), and the coverage check
  passes at both levels. CI runs it at both levels, which at the partition
  adds 2.5 minutes at two cores.
- The bench's eleven runs take 33.5 s together in the sign-off command on a
  quiet machine (run r14; the two longer scripts of run r15 add about
  0.2 s), against the 40 s budget. On the busy machine of run r15 the
  top's bench check took 42 s.

Open:

- Two directed runs fail on the frozen RTL and stay in the bench as known
  misses, outside the default runs (`doc/verification.rst`, Known misses):
  `+test=odd_banks` (free blocks only in four banks lose packets within
  credit in bursts from all four ports) and `+test=discard_flood` (bad-VCRC
  bursts while slow grants hold requests overflow a port's discard queue).
- Timing at the top: -49.0 ps after placement, outside the 5% bound that
  run r12 met (-14.5 ps), -110.3 ps after the clock tree and -154.2 ps
  after the ECO stage by the layout tool, with hold -7.4 ps at FF. The
  sign-off timer reads -154.9 ps at SS on 2,016 of 59,941 endpoints (the
  read crossbar's valid-to-data hop, then the walkers into the link SRAMs),
  -3.6 ps at TT on two, and functional hold at FF -1.7 ps on two outputs
  of `u_port2`. One hold buffer's input is over the slew limit (0.405 ns
  against 0.32 at SS), behind a small slew buffer that the ECO stage's
  last rounds added. The ECO stage's result follows small changes
  closely: on the three top builds of run r15 it ended at -98.9,
  -227.5 and -154.2 ps, against -97.0 ps in run r14.
- Shift mode at the top misses output hold by 41.5 ps at FF on
  `scan_out[0]`, and hold by 6.2 ps on six AHB read data registers. The
  chain of `scan_out[0]` ends on a receive register of `u_port0` that the
  flow's mode does not clock with scan_clk. Putting scan_clk on the rx_clk pins in the flow's
  mode let hold repair slow another scan output past its functional
  bound, and is not in (run r15).
- Clocks: the chip's core_clk skew is 151.1 ps at SS against 120, the SRAM
  clock pins arrive 49 to 103 ps before the chip's mean against the plan's
  60 +/- 15, and hold buffers take 8.95% of the top's cell area against 7%.
- Flat timing of the chip misses functional setup by 154.2 ps and hold by
  up to 37.6 ps on the north outputs, and shift hold by 552.2 ps, since in
  shift the partitions' registers come about 650 ps after the top's
  through their own scan clock trees, which the partitions' views do not
  show to the top's sign-off.
- Port registers at the top spread up to 43.8 ps from their mean clock
  arrival at SS (38.4 at TT, 36.8 at FF) against 32, on the north output
  registers, in the sign-off command's clock check (run r16). The flow
  bounds the top's tree at 60 ps of skew and gives them no tighter bound.
- Workload output rate 1,561.4 of 1,600 Gb/s.
- The top's own cells (99,881 synthesized) are over the plan's 72,000
  ceiling.
- The partition's ECO stage ends at -8.1 ps by the layout tool, which the
  sign-off timer passes.
- In the ECO stage the first repair and the slew repair work on estimates,
  since the layout tool keeps timing on its estimates after an extraction
  until the SPEF is read back. Its rounds on the routed wires extract by
  themselves, and the stage runs no slew repair after the last round, so
  the slew miss above, behind a buffer that the rounds added, is left. In trials that read the
  extraction back, slew repair alone mended it at a cost in hold (-11.3 ps
  against -7.4 ps at FF by the layout tool), and with hold repair added
  hold ended at -10.6 and -21.9 ps (run r16). The stage is unchanged,
  since both levels' sign-off figures come from it.
- A read crossbar with no valid mask on the data bus (branch
  `rxbar-unmasked`, not merged) places the top at +3.2 ps and removes the
  worst sign-off path, but its route does not close and the write
  crossbar gets worse on global routes (run r16).
- Weaknesses found by probes and reading, which no run shows, are listed
  in `doc/verification.rst`.

The sign-off command on the routed top of run r15, in three runs: every
check but DRC and the SDC, constraint, exception and clock audits in run
r15, and those in run r16. Excerpt (`runs/r15_route_closing.rst` and
`runs/r16_top_checks.rst` have more):

```
PASS  lock, size, design, structure, bench, equiv, coverage, gatesim,
      mutants, rtl, grid, parasitics, corners, crossings, placement, power,
      lvs, ir, macros
FAIL  electrical   9 of 13: slew/func/SS and three more, 1 pin over;
                   worst hold356926/A 0.4045 ns (at most 0.32)
OPEN  slack        36 of 42: setup/func/SS -154.9 ps, 2016 of 59941
                   endpoints; setup/func/TT -3.6 ps, 2 endpoints;
                   hold/func/FF -1.7 ps, 2 endpoints; hold/shift/FF
                   -6.2 ps, 6 endpoints; output_hold/shift/FF -41.5 ps
                   and TT -13.8 ps on scan_out[0]
PASS  routing, levels
OPEN  goals        2 of 3: bench_out_gbps 1561.4 (at least 1600)
SIGNOFF FAIL ibuf_top (not signed off): 21 passed; failed: electrical;
  open: slack, goals; not run: drc, clocks, sdc, constrained, exceptions

run r16, --only drc -j 12:
FAIL  drc          3 of 4 items passed, 3890 s
        fail pending/*: nothing fails under the pending row ibuf_top:drc
        note: the deck ran on 720 of the die's 3600 windows
        note: 619998 markers lie in 16 rules that stock blocks break too

run r16, --only sdc,constrained,exceptions,clocks -j 3:
PASS  exceptions, constrained, sdc
OPEN  clocks       10 of 13: port_skew/func/SS/core_clk 0.0438 ns
                   (at most 0.032), 443 of 1280 port registers over;
                   TT 0.0384 ns, FF 0.0368 ns
SIGNOFF PARTIAL ibuf_top (not signed off): 3 passed; open: clocks
```

The electrical miss was not in `signoff/pending` when the run judged it,
and its row has been added since. The DRC run's one failure was the
pending row of the DRC itself, which has been removed.

Figures below come from run r15: the build of both levels at commit
e846642 (eight threads, as in CI; the top's placement is byte for byte that
of runs r13 and r14) and the bench of commit f0e2fa5, except where a run
record is named. Run r16 checked the same build, and no commit since has
changed the RTL, constraints or flow.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.2 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.4 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | +3.4 ps setup and +5.7 ps hold in the whole sign-off run; -8.1 ps by the layout tool after the ECO stage | met |
| core clock at SS, top | 640 ps; placed within 32 ps | -49.0 ps placed, -110.3 ps after the tree, -391.2 ps globally routed (setup not repaired), -154.2 ps after the ECO stage by the layout tool; sign-off timer on the extracted top: -154.9 ps at SS on 2,016 of 59,941 endpoints, -3.6 ps at TT on 2, FF met | open |
| partition cells | about 62,000 | 87,458 synthesized, 107,077 routed (r09) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 99,881 synthesized | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 66.0% (19,775 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.48 x 299.62 um, 359,089 um2 | met, frozen |
| SLVT share | at most 32% | 7.3% partition and 29.5% top, placed | met |
| hold buffers | under 7% of cell area | 2.66% partition, 8.95% top, routed | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one on the routed netlists | met |
| top's detailed route | no violation | 506 router violations after the route stage, none after the ECO stage's reroutes and rounds | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | -49.4 to -103.4 ps (data SRAMs), -66.7 to -85.5 ps (link SRAMs) against the chip's mean, flat at SS | open |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | insertion 600.6 ps, chip skew 151.1 ps (119.3 ps at FF), partition skew 25.6 ps, flat at SS | open: chip skew |
| port registers' clock arrival | within 30 ps of the mean (sign-off limit 32 ps) | top 43.8 ps at SS, 38.4 at TT, 36.8 at FF, sign-off clock check (run r16); partition passes | open at the top |
| DRC | no marker beyond a stock block's | none at either level, on the sign-off command's sample of windows (top: run r16) | met |
| static IR drop | 0.8% partition, 1.2% top, 2.0% together | partition 0.39% VDD and 0.47% VSS, top 1.07% VDD and 1.13% VSS, together 1.60% at most | met |
| mutants | 85% of 30, 70% of 20 in control | top 26 of 30 and 14 of 20, partition 27 of 30 and 16 of 20, in the sign-off runs of r15 | met |
| coverage | 90% of lines and branches | 99.9% lines, 98.1% branches (partition, CI function step on commit c15f718); the coverage check passes at both levels in r15 | met |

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
