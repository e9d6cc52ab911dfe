===================================================================================
route-13: the ECO in three rounds on route-12's routed design
===================================================================================

The flow of 0e6631b on the routed database of route-12 (build/flow10, the flow of 7bd6283 up to ``5_route.odb``):
``make eco`` on 12 threads, then ``make final`` on 14. The stages before the ECO did not run again; their inputs
are unchanged since route-12. Figures at SS unless named.

What changed in the ECO
=======================

Two changes against route-12's one round (runs/route-12):

- The stage repeats its round on a fresh extraction of the last routed result, up to three rounds, and repairs
  setup to a 20 ps margin (d4428c1). In route-12 the one round read +5.0 ps with the changed nets on the wire-load
  model and -26.1 ps once they were routed and extracted.
- The tester's minimum input delays are timed 10 ps earlier inside the ECO (0e6631b). The flow's constraints give
  them against the register nearest tclk's mean arrival over both corners on the built tree
  (``u_bank_tracker.precharge_timer[3]``); sign-off picks that register at each corner alone on the routed tree
  (``u_regs.snapshot_mclk[107]`` at FF, at 269.9 ps). route-12's ECO read at least +5.15 ps of hold where sign-off
  read -2.6 ps in ``shift`` at FF behind ``dsp_wr_data``, so the two references differ there by 7.75 ps or more.
  The 1,855 tester input delays are tightened for the ECO's own timing only; ``6_1_fill.sdc`` is a copy of
  ``5_route.sdc``.

The ECO stage
=============

``make eco`` took 2 h 46 min (02:57 to 05:43), with a 41.7 GB peak in the detailed router. Each round's timing is
the flow's view on a fresh extraction of the round's routed database (an OpenROAD process of its own, then
``read_spef`` for each corner), with the tightened tester delays.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted before the round: setup WNS / TNS, hold WNS (ps)
     - Repair
     - Routed again
     - Detailed route passes (violations)
     - Time
   * - 1
     - -45.12 / -411.6, -7.28
     - slew 15 buffers in 19 nets; setup 146 resized (113 to a faster Vt, 33 up), 21 pin swaps, 1 clone; hold on 544
       endpoints
     - 1,152 nets on changed cells, 1,188 nets without wires
     - 4,835, 424, 193, 4, 0
     - 52 min
   * - 2
     - -7.61 / -15.3, +4.13
     - slew 2 buffers in 6 nets; setup 39 resized (23 Vt, 16 up), 17 pin swaps, 1 clone; hold 14 buffers on 16
       endpoints
     - 135 and 367
     - 1,761, 84, 26, 1, 1, 0
     - 61 min
   * - 3
     - -2.75 / -2.75, +5.03
     - setup 15 resized (13 Vt, 2 up), 7 pin swaps
     - 51 and 105
     - 695, 38, 38, 0
     - 49 min
   * - after round 3
     - 0.00 / 0.00, +5.01
     - FLW-0911: setup and hold met after 3 rounds
     -
     -
     -

The useful-skew step found no setup endpoint below its margin in any round (FLW-0935), and no hold endpoint was left
for chains (FLW-0912). The route's wire went from 977,976 um (route) to 979,539 um, and its vias from 1,218,575 to
1,223,448. ``make final`` took 11 min 41 s.

Hold buffers in the final database (``make hold-summary RUN=route-13``, ``hold-summary.txt``): 10,931 buffers,
796.87 um2, 5.47% of the standard-cell area; 6,548 from the repair after the tree, 4,022 from the repair on the
global route and 361 new in the ECO.

.. image:: layout.png

The final database after the ECO (``6_final.odb``, flow/picture.tcl, quantized to 64 colours).

The whole sign-off run
======================

``make signoff FLOW_WORK=build/flow10 NUM_CORES=8`` (``scripts/signoff_all.sh``: ``signoff run --record -j 8`` into
build/signoff/msch, with ``make targets``, ``make idle-power``, ``make scan-flush`` and ``make reset-sim`` beside it),
started at 06:08 and ended at 07:58. Beside it ran ``signoff run signoff/msch.toml -D flow=build/flow10 -j 6
--release --out build/signoff/release13`` (05:57 to 07:47). Both read the same ``6_final.odb`` and GDS. ``make
signoff`` runs ORFS's finish step again before it starts (the final target calls it every time); the second finish
wrote the same design. The runs started while flow/eco.tcl was 0e6631b's content uncommitted on 03e8403, so
``targets.csv`` names ``03e8403-dirty`` where the idle-power rows, written after the commit, name 0e6631b.

Verdict of ``make signoff``: **SIGNOFF FAIL**, with 26 checks passed, ``slack`` failed and ``clocks`` open.

- ``slack`` failed only because its pending row had nothing left to cover ("nothing fails under the pending row
  msch:slack: remove the row"): all 40 timing items met. The row is removed; ``signoff run --only slack`` with the
  pending list as committed here is recorded below.
- ``clocks`` is open on its pending row: clock slew at TT is 80.954 ps against 60 on 3 of 15,413 clock pins
  (``gen_port[3].u_queue.entry[120]``, ``entry[121]`` and ``entry[329]``, sinks of the leaf buffer
  ``clkbuf_leaf_24_gen_port[3].u_queue.gclk``, a BUFx12f with 16 sinks), in both modes. Every port-register window
  is met: route-05 had missed the ``mclk`` one by 26.4 ps.
- Every other check passed: lock, placement, size, structure, design, grid, coverage, crossings, bench, equiv, lvs,
  macros, electrical, parasitics, corners, power, rtl, gatesim, ir, routing, mutants, drc, exceptions,
  constrained, sdc and goals.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Class
     - route-05 (whole run)
     - route-12 (checks by group)
     - route-13 (whole run)
   * - setup, worst view
     - -50.7 ps at func SS over 212 endpoints
     - -26.1 ps at func SS over 18
     - +11.2 ps at func SS (mclk); fclk +19.5 ps
   * - hold, worst view
     - -26.3 ps at shift FF over 925
     - -2.6 ps at shift FF over 27
     - +5.2 ps at FF in both modes
   * - electrical
     - 35 slew misses at SS
     - met
     - met; worst slew 301.6 ps at SS against 320
   * - clocks
     - mclk port window 82.0 ps against 55.6; clock slew 336 ps on 20 pins
     - not ended
     - port windows met (mclk 28.7 ps at SS against 55.6); clock slew 80.95 ps at TT on 3 pins
   * - drc
     - 30 M7.W.3 markers
     - met on 77 sampled windows
     - met on 77 sampled windows
   * - IR drop (static, bumps as sources)
     - 2.20% VDD, 2.58% VSS
     - not run
     - 2.56% VDD (16.1 mV), 2.75% VSS (17.3 mV), against 3%

The worst setup and hold path of each mode and corner are in ``worst-paths.txt`` (``scripts/worst_paths.py`` on
build/signoff/msch), and every figure per mode, corner and clock in ``timing-summary.txt`` (``make timing-summary
RUN=route-13``). The worst setup path at SS runs from ``gen_port[3].u_queue.candidate[57]`` to
``u_bank_tracker.open_row[5]``; the P2 paths that failed on route-12 now have at least 11.2 ps.

The project's own scripts beside it (``targets.csv``, ``idle-power`` rows in the same file):

- ``make targets``: FAIL on clock insertion alone (mclk 487.01, fclk 479.38, rclk 455.8, tclk 525.51 ps over the
  three trees, against 350; pending after three attempts). Skew mclk 61.89, fclk 51.31, rclk 18.34, tclk 61.89 ps;
  hold buffers 5.469% (10,931); SLVT 11.148% of cells; starting utilization 52.19%; die 36,381.2 um2; aspect
  1.5971; 109,404 logic cells. All pass.
- ``make idle-power``: 13.50% of full load (idle 3.98 mW, of it 2.43 mW leakage and 1.08 mW clock), PASS.
- ``make scan-flush``: 16 of 16 chains, 15,393 scan cells, PASS; its self-test failed one chain on the cut netlist,
  as expected.
- ``make reset-sim``: RESET PASS on the final netlist.

With the row removed, ``signoff run signoff/msch.toml -D flow=build/flow10 -j 8 --only slack --out
build/signoff/route13-slack`` on the same database: PASS, 39 of 39 items (SIGNOFF PARTIAL, since the other checks
were left out). The whole run has not been repeated with the pending list as it stands now.

The release run
===============

``signoff run --release`` on the same database: **SIGNOFF FAIL**, failed ``slack``, ``clocks`` and ``record``. Its
``slack`` and ``clocks`` items are those above (under the release bars an open item fails). ``record`` compared the
run's figures with runs/signoff.csv before ``make signoff`` had written route-13's (setup 0.011211 ns and hold
0.005185 ns against route-05's -0.050681 and -0.026297, and ``core_aspect`` not yet listed); the ``--record`` run
then wrote them.

Hand-off views
==============

``make handoff FLOW_WORK=build/flow10 SIGNOFF_OUT=build/signoff/msch`` (24 min, 3 threads): the sign-off run's
checksums of the database, GDS and both SDCs matched, and the LEF read-back refused its bad case. Every view read
back: the LEF with 3,340 signal pins and the supply pins on the M8 and M9 straps (18 and 19 M8 straps), the three
``func`` models with 3,340 pins and 10,065 arcs each, the netlist with 109,425 instances, each corner's SPEF fully
annotated, ``func`` at SS (setup +11.2 ps, hold +6.6 ps) and TT (+84.3, +5.8), and ``shift`` at FF (hold +7.8 ps
over the 982 endpoints that OpenSTA times outside the gated trees). The model sessions' worst slack equals the
sign-off run's at each corner. The pin-order step of ``make handoff`` was added after this run; its two commands
(``scripts/pin_order.py self-test`` and ``check`` on ``6_final.odb``) were run alone on the same database: the bad
cases failed, and the check found 3,340 pins against 3,340 rows with 0 differences.

Still open
==========

- The TT clock slew on three sinks of one ``gen_port[3].u_queue`` leaf. The flow's corners are SS and FF, and
  no repair takes clock nets after the tree; the leaf needs its far sinks split off or a stronger driver, which
  takes another ECO round, detailed route and sign-off run.
- Clock insertion in every domain (pending after three attempts).
- Release 1.0 is not declared: the whole run gives FAIL for the ``clocks`` item, which has a plain fix that has not
  been tried.
