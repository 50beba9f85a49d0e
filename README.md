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

*The placed top level of run r09, drawn by `make picture` (cells and macros,
no nets): the partitions along the south edge, the write channel above
them, the data banks in the macro row with the link SRAM cluster at the
centre, and the buffer manager and north registers above. The grey of the
write channel over the two middle partitions is where global routing
overflows.*

## Status

The design is **not signed off**. The partition is routed to GDS and has had
a whole run of the sign-off command; the top is placed, has its clock trees
and is globally routed, but does not route in detail, so it has had no
whole sign-off run. Every open item stands in `signoff/pending` with its
reason. The RTL and the outline are not frozen.

Closed in this state:

- Partition layout: clock trees, routing with no router violation, ECO on
  the routed database, GDS, and its timing views written one corner a
  session for the top.
- The partition's whole sign-off run (run r09) passes 24 checks: lock, size,
  design, structure, placement, grid, routing, LVS, DRC, crossings,
  equivalence with the synthesized netlist, the RTL check, bench, coverage,
  gate-level simulation, power, IR drop (0.44%), parasitics, corners,
  electrical, clocks (latency 305 ps, skew 27.7 ps), SDC, constrained and
  exceptions (`runs/r09_signoff.rst` has the report's lines). It fails
  slack, mutants and record, below.
- Equivalence with the RTL proved by the equivalence checker for the routed
  partition and the globally routed top.
- Scan shift through every chain and the four-state reset check at both
  levels, on the routed partition and the globally routed top.
- The SRAMs' clock tree lands them on the -60 ps plan at the slow corner.
- No packet within credit is lost in `+test=collision +short_fill`, where
  port 0 has drained one column pair: the allocator searches a third column
  (run r10). A write to a read-only register
  completes OKAY (`+test=ro_writes` passes). Both runs joined the default
  list.
- Cases b to e of the second review of the plan each have a directed check
  in the bench that passes, listed in `doc/design_review.rst`.

Open:

- The top does not route: global routing leaves about 15% of the die over
  capacity, up to 288%, in the write channel over partitions 1 and 2 and
  along the lower edge of the macro row, and detailed routing left 781,774
  violations after two passes (run r08). The crossbar carries more wires
  across the centre than the floorplan's budget counted (the router counted
  4,644 nets against 2,960). A trial with a 60 um write channel and 14 um pin
  channels on a 1,278.4 x 319.6 um die overflowed more, not less (run r10),
  so the fix needs a different arrangement of the crossbar's wires at the
  macro row's lower edge, not just more channel height. The outline waits
  for it, and so does the RTL freeze.
- Partition sign-off: 28 of the partition's inputs from the top
  (`pf_rsp_desc`) miss setup at SS by up to 7.8 ps and hold at FF by up to
  5.8 ps on the layout of run r10, and the layout tool's ECO leaves 89 hold
  endpoints there (-13.7 ps), because hold buffers would take setup slack.
  Run r09's layout missed only on four arbiter paths (-6.2 ps).
- Timing: the routed partition misses 640 ps by 9.6 ps after the ECO stage
  by the layout tool's estimate, and the top misses by 120.6 ps placed,
  182.9 ps after its clock tree and 519.0 ps globally routed, where setup is
  not repaired (run r09). With the allocator's deeper search the placed top
  misses by 144.3 ps and the routed one by 513.9 ps (CI trial of run r10).
- Flat timing, the clock targets across the hierarchy and the IR share of
  both levels need the routed top and have not run.
- Workload output rate 1,561.7 of 1,600 Gb/s.
- Mutants: 23 of 30 caught over all modules on the RTL of run r09, short of
  85% (the control-logic draw passes).
- Packets within credit can still be lost. A directed case written outside
  the repository and not yet merged into the bench fills the buffer to the
  quota limit with the free blocks in six banks of two columns, then starts
  one-beat packets on all four ports at once: ports 1 and 3 lost 28 packets
  on this RTL (run r10). Two-beat packets from the same state pass.
- The sign-off command's bench builds the simulator without assertions, so
  the RTL's own assertions (among them that no read meets a write on a bank
  edge) are checked only in the four-state simulator and in builds made by
  hand, not in CI.
- The top's hold buffers take 8.5% of its cell area, over 7%.
- The eleven bench runs take 46 to 52 s together in the sign-off command on
  a loaded machine, over the budget of 40 s.

Figures below come from run r09 at commit 00b916c (`runs/`), a clean build
of both levels in CI's order and the partition's whole sign-off run on that
layout, except where run r10 (commit 6a4ea98) is named.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.3 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.7 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.0 Gb/s | met |
| 60 two-beat packets queued on one VL, one port | line rate, 400 Gb/s | 400.0 Gb/s (r10) | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, partition routed | 640 ps | r09: -6.2 ps on four arbiter paths in the sign-off run (-11.8 ps by the layout tool); r10: -7.8 ps setup and -5.8 ps hold at FF on 28 inputs (-9.6 ps by the layout tool) | open |
| core clock at SS, top | 640 ps | -120.6 ps placed, -182.9 ps after the tree, not routed | open |
| partition cells | about 62,000 | 87,108 synthesized, 107,077 routed | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 98,670 synthesized (r10) | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 67.2% (20,134 um2 in a 29,942 um2 core) | met |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,198.5 x 299.6 um | met, not frozen |
| SLVT share | at most 32% | 17.2% partition (routed), 13.0% top (global route) | met |
| hold buffers | under 7% of cell area | 2.9% partition (routed), 8.5% top (global route) | open at the top |
| scan | full scan, 8 chains a level | 8 chains a level, shift simulated through every one | met |
| SRAM clock plan | -60 ps at SS, within 15 ps | +1.5 to +16.5 ps off plan at the tree stage | open: not yet routed |
| clock insertion and skew | 650 ps; 120 ps, 60 ps in a partition | partition latency 305 ps, skew 27.7 ps (sign-off); top not routed | open at the top |
| static IR drop | 0.8% partition, 1.2% top | 0.44% partition; top not run | open at the top |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (control draw passes) | open |
| coverage | 90% of lines and branches | 99.8% lines, 97.9% branches (partition run) | met |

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
| `make test` | the CI checks: the bench through the sign-off command at both levels, the mutants, both levels through placement, early sign-off on the placed designs, the floorplan and scan check, the partition to GDS and the top through global routing, the flow gate against `signoff/pending`, the scan shift and reset checks, flat timing and the clock targets, and the equivalence check of each level's last netlist |
| `make layout` | the partition to GDS and the top through global routing, into `build/` |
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
