=====================================================
route-17: the tie-order repair and clock repeaters
=====================================================

The picker broke ties between ports in the wrong order: it compared two signed 2-bit distances from the port after
the one granted last, so the port before the last granted came first, and of two neighbouring ports the lower one
always won. 7f0003a makes both distances unsigned, and the bench's ``test_round_robin`` (204a9d8, in ``test=starve``)
checks 38 ties. On the old picker it fails at the first one::

    FAIL at 13770.652 ns: page-hit RDs with equal keys, dec granted last: issued in the order dec dsp, round robin gives dsp dec

The RTL change needs a new layout. route-16's clock skew miss (90.42 ps in mclk and tclk, from a balance chain on a
122.5 um wire) is addressed in the same run: the balance step puts repeaters on tree wires longer than 100 um
before it times the tree (b204a58). Route-17 is a clean clone of the repository under /var/cache, run with
``make signoff NUM_CORES=8`` from an empty build folder with an empty HOME, each stage at its fixed thread count.

Synthesis to placement
======================

Synthesis, floorplan and placement (7f0003a, 17:29 to 17:51 UTC) gave 15,428 scan flops, as route-16, and::

    [INFO FLW-0902] floorplan: cells 13238.8 um2, macros 5149.8 um2, core 235.440 x 147.420 um, utilization 53.0%

    msch placed (func): 3_place.odb
    cells 97333, 13383.4 um2; taps 82.9 um2; macros 5149.8 um2
    utilization 53.6% (cells, taps, macros over the core)
    SLVT 10.6% of cells
    mclk  setup worst slack 12.0 ps
    fclk  setup worst slack 33.2 ps

route-16's placement had +7.8 and +11.9 ps.

Clock tree
==========

The first tree (cf029d1) put repeaters on every load more than 60 um from its tree driver, the reparenting bound.
That took 110 repeaters on 102 loads, most of them leaves 60 to 90 um from their branch buffers, and the balance
target rose over the three passes from 469.0 to 483.1 ps (route-16: 454.1 ps). Eight loads were beyond 100 um,
among them the register block's ``clkcluster_2`` at 134.3 um from ``clkbuf_1_1_0_u_regs.mclk_config_clock`` (the
same branch that set route-16's skew) and five back-end leaves at 104.8 to 143.9 um. The stage was stopped and run
again with a bound of 100 um (b204a58)::

    [INFO FLW-0923] clock_balance: 16 repeaters on 8 far loads
    [INFO FLW-0913] clock_balance: pass 1, 893 branches, target 440.7 ps, 519 buffers (134 shared)
    [INFO FLW-0913] clock_balance: pass 2, 893 branches, target 442.9 ps, 425 buffers (113 shared)
    [INFO FLW-0913] clock_balance: pass 3, 893 branches, target 449.7 ps, 359 buffers (232 shared)
    [INFO FLW-0913] clock_balance: tclk target 483.0 ps, 2 buffers at the muxes' tclk inputs

The repair after the tree took setup from -278.6 ps to -1.69 ps and hold to -0.36 ps with 6,358 hold buffers
(route-16: from -166.3 ps, 5,279 hold buffers).

Global route
============

No overflow, 38.37% usage (route-16 38.71%). The repair on the route (router parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - Before the repair
     - After the repair
     - route-16 after the repair
   * - Setup WNS
     - -162.2 ps
     - -57.0 ps
     - -46.6 ps
   * - Setup TNS
     - -84.2 ns
     - -514.5 ps
     - -209.7 ps
   * - Hold WNS
     - -38.9 ps
     - -9.5 ps
     - -4.6 ps

The setup repair made 561 resizes (479 Vt swaps), 22 buffers and 1 clone. The hold repair stopped at its bound of
2% of the instances (2,200 buffers), and the chains added 3,140 buffers on 2,608 endpoints. The detailed route
started at 19:14 with these figures, for the ECO to close on the extracted parasitics as in route-16.

Detailed route and the ECO
==========================

The detailed route (12 threads, 19:14 to about 20:33) ended without violations after fourteen passes (38,167,
9,961, and then 541, 502, 351, 172, 135, 75 down to 11 and 0 in the last passes), about half an hour longer than
route-16's ten.

The ECO (12 threads, each round in a process of its own) timed the routed database on its extraction at SS: setup
-78.05 ps (TNS -0.88 ns), hold -11.32 ps (route-16: -71.96 ps, TNS -2.16 ns, hold -30.23 ps).

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (cells)
     - Nets routed again
     - Detailed route passes
     - Extracted after the round: setup WNS, TNS, hold WNS (SS)
   * - 1 (20:34 to 21:00)
     - 10 slew violations (9 buffers); 111 resized (87 Vt swaps), 17 pin swaps, 3 clones; 297 hold buffers
     - 1,007 on changed cells, 1,018 in all
     - 3,446, 285, 151, 6, 2, 2, 0
     - -27.93 ps, -112.7 ps, +4.76 ps
   * - 2 (to 21:29)
     - 2 slew violations (2 buffers); 33 resized (29 Vt swaps), 8 pin swaps, 1 clone; 2 hold buffers
     - 116, 131
     - 1,239, 102, 39, 12, 12, 0
     - met, 0, +5.04 ps

The third process found setup, hold and the clock slew at TT met (52.18 ps at worst over 15,469 register clock
pins, against the ECO's bound of 55 ps) and wrote the fill stage's database, two rounds after the routed database
against route-16's six. No clock leaf move was listed.

Sign-off
========

The finish and ``scripts/signoff_all.sh`` (8 jobs) ran from about 21:36 to 22:37 UTC::

    SIGNOFF PASS msch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in every mode and corner (``timing-summary.txt``, ``worst-paths.txt``). At func SS the
worst setup paths are +5.5 ps in mclk, from ``u_picker.issue[44]`` to queue 3's ``candidate[6]`` (the P2 loop), and
+10.4 ps in fclk; hold is +5.0 ps at func and shift FF. The port registers' clock spread for mclk is 31.5 ps against
55.6. Electrical: worst slew 287.4 ps against 320. Static IR drop: 2.85% (VSS) and 2.65% (VDD) against 3%. The
router's 115,833 signal nets have no open and no violation, and drc and lvs passed.

The project's scripts on the same database: scan flush 16 of 16 chains (15,428 scan cells, 2 lockup latches),
reset simulation passed on the RTL and the netlist, idle power 13.97% of full load (limit 15%). ``make signoff``
ends in a failure of its ``targets`` step, on the clock insertion rows alone, which stay in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Clock tree, SS, extracted
     - route-17
     - route-16
     - route-14 (release 1.0)
   * - mclk skew / insertion (ps)
     - 62.87 / 476.91
     - 90.42 / 518.59
     - 54.49 / 479.61
   * - fclk skew / insertion (ps)
     - 42.5 / 469.0
     - 76.08 / 504.45
     - 51.31 / 479.38
   * - rclk skew / insertion (ps)
     - 6.13 / 435.14
     - 11.12 / 476.42
     - 18.34 / 455.8
   * - tclk skew / insertion over the three trees (ps)
     - 62.87 / 517.75
     - 90.42 / 556.08
     - 58.82 / 522.44

The latest mclk sink is ``u_backend.drain_state[0]`` at 476.9 ps and the earliest ``gen_port[0].u_rob.row_data[184]``
at 414.0 ps. Skew is met in every domain; mclk and tclk skew are 8.4 and 4.1 ps above release 1.0's, and insertion
is below it in every domain.

``hold-summary.txt`` counts 12,602 hold buffers (6.16% of the standard-cell area): 6,358 from the repair after the
tree, 5,876 on the global route and 368 from the ECO. It names commit b204a58-dirty because the clone's
``runs/signoff.csv`` had been rewritten by the sign-off run; the database is b204a58's. ``layout.png`` is the final
database.

The release run and the hand-off views
======================================

``signoff run signoff/msch.toml -D flow=build/flow -j 8 --release --out build/signoff/release17`` on the same
database, beside the hand-off (22:38 to about 23:37 UTC): **SIGNOFF PASS** ("28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults"), with ``record`` passing against the figures that the whole run wrote
(``runs/signoff.csv``).

``make handoff FLOW_WORK=build/flow SIGNOFF_OUT=build/signoff/msch`` built and read back every view (11 in
``build/handoff``), and the pin-order check found 3,340 pins against 3,340 rows with 0 differences after failing
on its bad cases. ``doc/integration.rst`` gives route-17's figures.
