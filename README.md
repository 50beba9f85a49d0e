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

*Placed top level, from run r06 (commit given in the table below). Partitions
along the south edge, the data banks in the macro row with the link SRAM
cluster at the centre.*

## Status

This is the trial netlist: full RTL at full size, the testbench, both levels
placed at 640 ps. Clock trees, routing, GDS and the sign-off command's full
run are not done yet, so the design is **not signed off**. Figures below are
from commit `FILLED_AT_LANDING`.

| target | specification | measured | state |
|---|---|---|---|
| partition cells | about 62,000 | 72,426 (synthesis) | open: 17% over the plan |
| top's own cells | about 36,000, ceiling 72,000 | 90,535 (synthesis) | open: over the ceiling |
| core clock | 640 ps at SS | partition: FILL; top: FILL (placed) | FILL |
| utilization | 68% routed in each partition | FILL placed | not routed yet |
| channels between partitions | at most 12 um | 10 um | met |
| outline | 4:1, long edges east-west | 1,064.4 x 266.1 um | met |
| in and out rate | 1,600 Gb/s each | FILL | FILL |
| credit latency | at most 6 cycles | FILL | FILL |
| SLVT share | at most 32% | FILL | FILL |
| clock insertion, skew, skew plan | 650 ps, 120/60 ps, 15 ps | not built | open |
| IR drop | 0.8% partition, 1.2% top | not run | open |
| hold buffers | under 7% of cell area | not built | open |

## Using it

The sign-off command `signoff` must be installed; it is the project's
sign-off, and only its SIGNOFF PASS counts. The EDA tools that the flow runs,
their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make test` | the CI checks: bench through the sign-off command at both levels, both levels through placement, early sign-off on the placed designs, the floorplan and scan check, the flow gate against `signoff/pending`, and the equivalence check |
| `make place` | synthesis and placement of both levels into `build/` |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level from a clean build, then the sign-off command |

Open items stand in `signoff/pending`, each with its figure and reason.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification.
- [doc/interface.rst](doc/interface.rst): ports, formats and registers.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, track budgets, clocking and power.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers.
- [doc/verification.rst](doc/verification.rst): test plan and models.
- [runs/](runs/): the run table and a record of each run that decided something.
