Run r16: the top's DRC and audits, a full disk in CI, two layout trials
=======================================================================

Run r15 left the top's DRC and its SDC, constraint, exception and clock
checks unrun, and the CI run of its last commit failed. This run builds
nothing new for the design: every sign-off figure below is from the build
of run r15 (commit e846642, eight threads).

CI
--

The CI run of commit c5932e7 failed in the top's route stage, after 55
minutes::

    ibuf_top route router_violations 506
    FAIL ibuf_top: router DRC violations at stage route (506), not listed
    make[1]: *** [flow/flow.mk:119: build/ibuf_top/8_route.odb] Error 1

The stage had written its reports and summary, so it stopped at the last
step, the database write (807 MB). The machine's disk, looked at
afterwards, had 4.5 GB free, where a clean build of both levels takes about
9 GB. The figures above are those of the trial of run r15, which passed
with the same layouts. We cleared old trial folders (90 GB free) and
``.ci/run`` now stops at once, with the figure, when ``build/`` has less
than 16 GB free. Given ``CI_MIN_FREE_GB=500`` it stopped with
``disk space: 89 GB free for build/, the run needs 500 GB``.

A trial of commit 5950443 from a fresh clone with an empty HOME passed all
12 steps (about 90 minutes, beside the DRC run below), and one of commit
908e0f2 passed them in 74 minutes on a quiet machine.

DRC of the top
--------------

``signoff run signoff/ibuf_top.toml --only drc -j 12``, on the GDS of run
r15, took 65 minutes, where run r11's estimate at four cores alongside the
other checks had been about 13 hours::

    FAIL  drc          3 of 4 items passed, 3890 s
            fail pending/*: nothing fails under the pending row ibuf_top:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32,
                  fakeram_256x128, fakeregfile_128x64
            note: the deck ran on 720 of the die's 3600 windows; --seed draws others
            note: 619998 markers lie in 16 rules that stock blocks break too, and are not judged

The GDS holds every wire, via, pin and cell of the database, the deck ran
258 rules with no marker outside the stock rules, and the only failure was
the pending row, which has been removed.

Audits of the top
-----------------

``signoff run signoff/ibuf_top.toml --only sdc,constrained,exceptions,clocks
-j 3``, on the same build, took 3 h 43 min. Its timing sessions ran first
(one a corner and mode), then one audit session a mode, 85 minutes each::

    PASS  exceptions   3 of 3 items passed, 13367 s
    PASS  constrained  19 of 19 items passed, 13368 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n,
                  rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3
    OPEN  clocks       10 of 13 items passed, 13368 s
            fail port_skew/func/SS/core_clk: 0.043837 ns (at most 0.032),
              u_north.xbar_req_vl[4]$_DFF_P_/CLK at 0.4533, mean 0.4971;
              443 of 1280 port registers over
            fail port_skew/func/TT/core_clk: 0.038429 ns (at most 0.032); 274 over
            fail port_skew/func/FF/core_clk: 0.036848 ns (at most 0.032); 220 over
    PASS  sdc          26 of 26 items passed, 13371 s
    figures: timed_endpoints=1.2268e+05 exceptions=17 excepted_endpoints=432
             max_delays_ns=5.12

The port registers that spread are the north output registers. The flow
bounds the top's tree at 60 ps of skew (``cts_max_skew``) and gives the
port registers no tighter bound, so the tree builder leaves them up to
44 ps from their mean. The ``ibuf_top:clocks`` row now carries these
figures in place of "not run".

With this run, the DRC run above and the top's run of run r15, every check
of the sign-off command has run on the routed top of one build, in three
runs rather than one. The top is not signed off: electrical fails on one
pin, and slack, goals and clocks are open, each on its row in
``signoff/pending``.

Extraction in the ECO stage
---------------------------

The layout tool keeps timing on its estimates after ``extract_parasitics``
until the SPEF is written and read back (its message LPN-0014 in every ECO
log). In the ECO stage the first setup and hold repair and the slew repair
after the SRAM clock drivers are moved therefore work on estimates, and on
the partition the first repair found no estimates at all and made them from
the placement. The rounds of repair on the routed wires extract by
themselves, and the stage's last figures (-154.2 ps setup, -7.4 ps hold
at the top) are those of its SPEF read back into timing. The stage
runs no slew repair after the last round, so the slew of
``hold356926/A``, behind a buffer that the rounds added, is left for the
sign-off command to fail (0.405 ns at SS). The stage is unchanged in this
run, since both levels' sign-off figures come from it.

Trials
------

Four trials ran on the routed databases of run r15, at eight threads but
the first, with nothing committed to the flow:

* Slew alone on the finished top (``9_eco``), with the extraction read
  back into timing: repair swapped the two small buffers in front of
  ``hold356926`` and ``hold357078`` to a faster threshold voltage, and both
  pins came under the limit. Setup stayed at -154.2 ps, and hold at FF went
  from -7.4 to -11.3 ps by the layout tool. Four threads.
* The same with hold repair after the slew repair: hold repair saw three
  endpoints at -7.4 ps and inserted 1,756 buffers, 2,894 nets were routed
  again, and hold read -10.6 ps after the new extraction, setup -154.1 ps.
  The repair prices the nets that it changes by estimate while the others
  keep their extracted wires, and what it does there does not hold once
  they are routed.
* The whole ECO stage with the extraction read back after every extraction
  and, after the rounds, a last slew and hold repair with the changed nets
  routed again: -154.5 ps setup, -21.9 ps hold, and two pins still over the
  slew limit (0.595 ns at ``hold344199/A``), after 1,505 more hold
  buffers. Worse on every figure, so not taken.
* The read crossbar with no valid mask on the data bus (branch
  ``rxbar-unmasked``, commit fd8cf06): each station's data and check
  registers hold zero while its valid is low, so a station ORs the upstream
  buses in without the upstream valid, which had to reach 256 mask gates a
  region away (the worst sign-off path of run r15, -154.9 ps). The bench
  passes at both levels with the figures unchanged. The top's layout:

==================  ==================  ==================
stage               run r15             branch
==================  ==================  ==================
placement           -49.0 ps            +3.2 ps
tree                -110.3 ps           -89.5 ps
global route        -391.2 ps           -492.2 ps
route               -402.1 ps, 506      -488.0 ps, 2,983
                    violations          violations
ECO stage           -154.2 ps, hold     -124.8 ps, hold 0.0,
                    -7.4 ps, closed     37 violations left
==================  ==================  ==================

The branch places within the 5% bound, and no read crossbar path is among
the worst 20 at global route, but the write crossbar's station hops get
worse there (-492.2 ps on ``u_wxbar`` check bits from region 1 to region
2), the route stage leaves six times the violations, and the ECO stage does
not close the route, so its last figures rest on global route estimates.
The upstream valid into the next station's clock gate enable becomes the
read crossbar's next limit (-135.6 ps at global route). Synthesis reads
-72 ps against -35 ps for the frozen RTL, on buffer manager paths that the
change does not touch. The branch is not merged: it needs a closed route
and the whole sign-off before it can replace the frozen RTL.

Not run
-------

* One whole sign-off run of the top. Its checks ran in the three runs
  above, none of them with ``--record``, so ``runs/signoff.csv`` keeps the
  top's figures of run r15.
* The branch ``rxbar-unmasked`` has had no ECO stage with a closed route,
  no sign-off run, no equivalence check and no mutants.
* The trials on the routed databases ran no sign-off check.
