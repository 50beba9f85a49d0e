r07: walker queue of 24 and the last clean placement
====================================================

At commit bebeb55 the walker queue and the outstanding-request window went
from 16 to 24, the buffer manager's FIFO heads and free-block count were
registered, and the AHB slave's reset got one more stage. Every bench run
passes through the sign-off command (19 of 19 items):

    figures: bench_in_gbps=1600.3 bench_out_gbps=1561.7 bench_credit_cycles=6 bench_stream_cycles=22

``one_vl_1beat`` went from 1,340.4 to 1,600.0 Gb/s out. Trials of the
window size gave 1,510.4 Gb/s at 18 and line rate from 19.

A clean build of both levels through placement at the same commit:

=========  ==========  ==========  ============  ===========  =====
level      synthesis   placed      WNS at SS     utilization  SLVT
           cells       area um2    after repair  (placed)
=========  ==========  ==========  ============  ===========  =====
ibuf_port  84,961      18,183      -61.2 ps      63%          15.3%
ibuf_top   95,843      198,324     -300.1 ps     66%          12.2%
=========  ==========  ==========  ============  ===========  =====

The partition lost 42.8 ps against r06. Its worst paths now start in the
flow-control wait slots of the end-record stage, added for the ordering
fix of commit a73f18c, and in the register page feeding the arbiter. The
top moved from -269.4 to -300.1 ps, inside the spread of repeated runs.
Both scan checks found eight chains a level covering every scan flop.
Early sign-off, the equivalence check and mutants were not run on this
commit before landing.
