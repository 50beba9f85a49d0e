Run r15: port buffers held through repair, the route closed by rerouting
=========================================================================

The partition's whole sign-off run of run r14 failed on one port without a
buffer (``chain_credit``), missed setup by 0.27 ps and the mutants bar by
one mutant, and the top missed output hold in shift mode by 21 ps on
``scan_out[0]``. We read the databases of every stage before changing
anything.

Causes
------

``chain_credit`` had a port buffer after placement and a hold buffer in
front of it after the clock tree. Setup repair at global route took both out
with its unbuffer move, since the path from the pin to the register's reset
AND had slack to lose. No later stage puts a buffer back.

The path to ``scan_out[0]`` starts at ``u_port0``'s ``rx_clk`` pin: the
partition's chain 0 ends on a receive register, which shift clocks from the
rx_clk pins. The flow's mode had ``scan_clk`` only on its own port, so the
flow never timed that output in shift and did not repair its hold.

The top's FF hold on two AHB read data registers in shift (-4.5 ps at
sign-off) was +5.0 ps in the flow's own report of run r14. The capture clock
runs through 28 buffers of the scan clock tree and reaches the register
10 ps later in the sign-off timer than in the flow. We first suspected the
vias, which the technology LEF gives no resistance, but the platform's RC
script, which the flow sources with its constraints, already sets every cut
layer (17.2 ohm on V1 to V3), and a flow extraction with and without a
second setting gave the same SPEF byte for byte. The difference was not
found.

Fixes
-----

* The flow holds the buffers that input ports drive untouched while the
  tree, global route and ECO stages repair, and releases them after
  (``flow/port_buffers.tcl``). The partition now keeps a buffer on
  ``chain_credit``, and its 384 port buffers stay in every stage.
* The flow's mode puts ``scan_clk`` on the four rx_clk pins as well, as
  shift does (``constraints/ibuf_top.sdc``), so that hold repair sees the
  scan outputs of chains that end on receive registers.
* The ECO stage routes again, from global route, the nets that the
  router's report names, up to three times, where the route stage or the
  first repair leaves violations (``flow/eco.tcl``).
* The bench's quota and arbitration scripts catch two more mutants of the
  partition's draw (``doc/verification.rst``, Partition draw).

Closing the top's route
-----------------------

With the partition's new views the top changed from the tree on, as any
change there does. The first build of the top also had the flow's mode
change above. Three trials of the tree and global route stages at four
threads, from the same placement, showed that none of the three changes
alone moved the top back to the figures of run r14:

=================================================  ======  =======
trial (four threads)                               tree    global
                                                           route
=================================================  ======  =======
run r14 (eight threads, old partition views)       -104.0  -282.8
this build (eight threads)                         -111.1  -340.4
port buffers free at the top                       -109.6  -386.3
flow mode's constraints of run r14                 -107.3  -356.2
both                                               -113.9  -435.7
=================================================  ======  =======

The route stage then stopped with 680 violations after four rounds, most
of them in the link SRAM cluster between x = 540 and 660 um, and shorts
among them stopped extraction. The ECO stage's first repair, on global
route estimates, changed 23,717 nets, and the router left 823 violations
after it. Two trials from the routed database:

* Routing again the 470 nets that the route stage's report names took the
  route to no violations in one call (ten passes of the router).
* Routing again every signal net with a pin in the 50 um squares that held
  20 violations or more (58,282 nets) left 1,269.

The first is now a step of the ECO stage, before extraction and after each
reroute of the stage. In that build it ran three times: 467 nets after the
route stage (none left), 596 after the first repair (837 violations, none
left), and not at all after the second round, which closed by itself.
The rounds of repair on the extracted wires then kept one round and undid
the second for too little gain.

=========================================  ========  ==========
top, layout tool at SS                     run r14   first build
=========================================  ========  ==========
placed WNS, ps                             -49.0     +0.9
after the tree, ps                         -104.0    -111.1
global route, ps                           -282.8    -340.4
router violations after the route stage    609       680
router violations after the ECO stage      0         0
WNS after the ECO stage, ps                -97.0     -98.9
hold after the ECO stage, ps               +4.7      +5.0
cell area after the ECO stage, um2         210,255   212,776
=========================================  ========  ==========

That first build placed at +0.9 ps by the layout tool: the flow mode's
extra clock on the rx_clk pins changed what the placer's timing weights
saw. Synthesis and the scan stage are byte for byte those of run
r14.

Scan outputs in the flow's mode
-------------------------------

Flat timing of that build missed the functional mode's 3,200 ps bound on
``scan_out[24]`` by 458 ps. Its path starts at a receive register at the
end of ``u_port3``'s first chain, on the east edge, and crosses the die to
the pin on the west edge through 48 repeaters. Placement had sized them
BUFx8, and the tree stage's repair shrank them to BUFx2 (3,658 ps at SS),
since the flow's mode now asked for hold on that output and had no bound
on its setup. The flow's mode now also takes the functional mode's bounds
on the scan ports (``set_max_delay 3200 -ignore_clock_latency``), and the
top was built again from placement. It placed at -81.8 ps, closed its route
in the ECO stage, and ended at -227.5 ps, on a path from bank 0's link
write queue into its free list and on ``scan_out[30]`` against the new
bound (-111.3 ps).

Both changes to the flow's mode came out again, so the top places exactly
as in run r14 (-49.0 ps). Its scan_out[0] output hold in shift stays open.

The build taken
---------------

==================================================  ========  ==========
top, layout tool at SS                              run r14   this build
==================================================  ========  ==========
placed WNS, ps                                      -49.0     -49.0
after the tree, ps                                  -104.0    -110.3
global route, ps                                    -282.8    -391.2
router violations after the route stage             609       506
router violations after the ECO stage               0         0
WNS after the ECO stage, ps                         -97.0     -154.2
hold after the ECO stage, ps                        +4.7      -7.4
cell area after the ECO stage, um2                  210,255   211,685
==================================================  ========  ==========

Here the reroutes did not converge at first. After the route stage they
went from 506 violations to 891, 1,019 and 2,912, so the first repair again
worked on global route estimates and left 1,712. The next three reroutes
took those to 4,771, 386 and none. The second round and three rounds of
repair on the extracted wires followed, all kept, and hold ended at
-7.4 ps on two outputs of ``u_port2`` into the write stations' check bits.
The worst setup paths are the read crossbar's valid-to-data hop (-154.2 ps)
and the walkers into the link SRAMs' read addresses (-146 ps).

The stage's result follows small changes closely: the same stage on the
three builds above ended at -98.9, -227.5 and -154.2 ps. A reroute of the
named nets is no cure for the cluster's congestion, which stays the cause.

Partition
---------

The partition changed from its tree stage on. The layout tool reads -8.1 ps
after the ECO stage on arbiter paths (-6.5 ps in run r11) and hold +4.2 ps.
Its whole sign-off run (``signoff run signoff/ibuf_port.toml --record -j
5``, 51 minutes, on the build of commit 3c2214e with the bench of commit
f0e2fa5) passes every check::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs,
          equiv, bench, electrical, parasitics, corners, rtl, coverage,
          routing, power, exceptions, constrained, clocks, sdc, ir,
          gatesim, drc
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 80 % (at least 70), 16 of 20 caught
    N/A   rebuilt, frozen, antenna, macros, levels, goals, faults
    N/A   record       18 figures were written to runs/signoff.csv
    figures: setup_slack_ns=0.003378 hold_slack_ns=0.005743 power_mw=38.137
    SIGNOFF PASS ibuf_port: 26 passed

DRC ran on 65 of the die's 324 windows, the sign-off command's sample. The
IR drop is 0.39% on VDD and 0.47% on VSS against 0.8%.

Sign-off command on the routed top
----------------------------------

``signoff run signoff/ibuf_top.toml --record -j 10 --only`` with every
check but DRC and the SDC, constraint, exception and clock audits, on the
build of commit e846642 (2 h 35 min, beside a CI trial). Excerpt::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim,
          mutants, rtl, grid, parasitics, corners, crossings, placement,
          power, lvs, ir, macros, routing, levels
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold356926/A 0.4045 ns (at most 0.32)
            (and slew/func/TT, slew/shift/SS, slew/shift/TT on the same pin)
    OPEN  slack        36 of 42 items passed
            fail setup/func/SS: -0.15493 ns, u_rxbar.g_port[1].g_region[2].valid_q
              to u_rxbar.g_port[1].g_region[1].data_q[126]; 2016 of 59941 endpoints miss
            fail setup/func/TT: -0.003642 ns, the same path; 2 endpoints
            fail hold/func/FF: -0.001694 ns, u_port2/wr_check[11]
              to u_wxbar.g_region[2].g_port[2].check_q[11]; 2 endpoints
            fail output_hold/shift/TT: -0.013797 ns, u_port0/scan_out[0] to scan_out[0]
            fail output_hold/shift/FF: -0.041504 ns, the same
            fail hold/shift/FF: -0.006231 ns, u_ahb.core_rdata[13]
              to u_ahb.ahb_rdata[13]; 6 endpoints
    OPEN  goals        2 of 3 items passed
            fail bench_out_gbps: 1561.4 (at least 1600)
    N/A   record       14 figures were written to runs/signoff.csv
    SIGNOFF FAIL ibuf_top (not signed off): 21 passed; failed: electrical;
      open: slack, goals; not run: drc, clocks, sdc, constrained, exceptions

The slew miss is new. ``hold356926`` is driven over a long wire by
``load_slew426308``, a BUFx2 that the ECO stage's rounds on the extracted
wires added, and its row went into ``signoff/pending`` after the run. The
levels check passes, since the partition's own run above passes. The
mutants check caught 26 of 30 over all modules and 14 of 20 in control
logic. The power figure rose from 654.7 to 811.0 mW because each
partition now counts with the 38.1 mW of its own run, which run r14's
record lacked. The IR check reads 1.07% on VDD and 1.13% on VSS, and
``checks/ir_share.py`` on the two reports::

    rail      partition %    top %    sum %  limit %  status
    VDD             0.387    1.074    1.461      2.0  pass
    VSS             0.470    1.133    1.604      2.0  pass

The bench's runs took 42 s in this run's bench check, with the machine
busy, against the 40 s budget that the check notes but does not fail.

The project's checks on this build
----------------------------------

Scan shift through every chain and the four-state reset check pass at both
levels, and the equivalence checker proves both last netlists equal to the
RTL. Flat timing and the clock targets::

    func   slow   setup      -154.2  fail
    func   slow   hold        -26.9  fail
    func   fast   hold        -37.6  fail
    shift  slow   setup       370.7  pass
    shift  slow   hold       -552.2  fail
    shift  fast   hold       -381.6  fail

    core_clk insertion             600.6 ps     650 ps       pass
    core_clk skew, chip            151.1 ps     120 ps       fail
    core_clk skew, u_port0         25.6 ps      60 ps        pass
    data SRAMs offset (48 pins)    -103.4 to -49.4 ps        fail
    link SRAMs offset (32 pins)    -85.5 to -66.7 ps         fail
    hold buffers, ibuf_top         8.95 %       under 7 %    fail

The functional hold misses are the north outputs against the chip's mean
register arrival, as in run r14, and the shift hold misses come from the
partitions' scan clock trees, which their views do not show.

CI
--

A trial of commit 29462d3 from a fresh clone, with an empty HOME, passed
all 12 steps in about 75 minutes, with the top's sign-off run on the
machine. It built the same layouts at eight threads, so its flow gate read
the same figures.

Not run
-------

* DRC of the top (about 13 hours at four cores).
* The top's SDC, constraint, exception and clock checks, whose audit
  sessions would take over four hours at the top.
* The trials of the tree and global route stages ran at four threads and
  are not comparable figure for figure with builds at eight.
