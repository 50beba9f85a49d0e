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

*The placed top level of run r06, drawn by `make picture` (cells and macros,
no nets). Partitions along the south edge, the write channel above them, the
data banks in the macro row with the link SRAM cluster at the centre, the
buffer manager and north registers above.*

## Status

Both levels are synthesized at full size and placed at 640 ps; the RTL is
not frozen yet. Clock trees, routing, GDS and a whole run of the sign-off
command have not been done, so the design is **not signed off**, and the
items still open are listed in `signoff/pending`. The figures are from
commit bebeb55, run r07 (`runs/`): a clean build of both levels through
placement and the bench through the sign-off command. Early sign-off, the
equivalence check and the floorplan check last ran in full on run r06's
RTL; mutants and coverage have not run yet.

| target | specification | measured | state |
|---|---|---|---|
| input rate, workload run | 1,600 Gb/s | 1,600.3 Gb/s | met |
| output rate, workload run | 1,600 Gb/s | 1,561.7 Gb/s | open |
| one VL of one-block packets | line rate | 1,600.2 in, 1,600.0 out | met |
| credit latency (freed block to south pins) | at most 6 cycles | 6 | met |
| streaming latency (grant to first beat) | measured | 22 cycles | recorded |
| core clock at SS, placed | 640 ps, within 5% (32 ps) at placement | partition -61.2 ps, top -300.1 ps | open |
| partition cells | about 62,000 | 84,961 (synthesis) | over the plan, under the 124,000 ceiling |
| top's own cells | about 36,000, ceiling 72,000 | 95,843 (synthesis) | open: over the ceiling, under the size check's 108,000 |
| partition utilization | 68% routed | 63% placed | routed figure not yet |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,105.6 x 276.4 um | met, not frozen |
| SLVT share | at most 32% | 15.3% partition, 12.2% top (placed) | met |
| scan | full scan, 8 chains a level | all flops but the reset synchronizers, 8 chains a level | met |
| clock insertion, skew, skew plan | 650 ps, 120 and 60 ps, 15 ps | no clock tree yet | open |
| hold buffers | under 7% of cell area | no clock tree yet | open |
| static IR drop | 0.8% partition, 1.2% top | not run | open |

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
| `make test` | the CI checks: the bench through the sign-off command at both levels, both levels through placement, early sign-off on the placed designs, the floorplan and scan check, the flow gate against `signoff/pending`, and the equivalence check of each placed netlist |
| `make place` | synthesis and placement of both levels into `build/` |
| `make sim` | every bench run in the four-state simulator |
| `make cases` | the bench's inputs, from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make picture` | the layout picture above |
| `make signoff` | every level from a clean build, then the sign-off command |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/internals.rst](doc/internals.rst): signals between the units and levels.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, track budgets, clocking and power.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers.
- [doc/verification.rst](doc/verification.rst): the bench runs, models and checks.
- [runs/](runs/): the run table and a record of each run that decided something.
