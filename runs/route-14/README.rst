===================================================================================
route-14: a fourth ECO round moves three far clock sinks; SIGNOFF PASS
===================================================================================

The flow of 8a32300 on route-13's ECO rounds (build/flow10): ``MSCH_ECO_FROM=3 make eco`` on 12 threads resumed
after route-13's third round from its saved database (``5_4_eco_round3.odb``), then ``make signoff`` ran ORFS's
finish step and the whole sign-off run. The stages before the ECO did not run again; their inputs are unchanged
since route-12. Figures at SS unless named.

What changed in the ECO
=======================

route-13's whole sign-off run missed one clock item: clock slew at TT 80.954 ps against 60 on three register clock
pins, ``gen_port[3].u_queue.entry[120]``, ``entry[121]`` and ``entry[329]``. The cause is in the tree: the three
registers have stood at x = 168 to 175 um since placement, and the tree builder hung them on
``clkbuf_leaf_24_gen_port[3].u_queue.gclk`` at x = 123 um, 53.8 to 59.2 um away, while that leaf's ten other
registers lie within 25 um of it. The tree step's reparenting (flow/clock_reparent.tcl) moves loads more than
60 um from their driver, so these stayed. The slew is the long wire's: 80.95 ps at TT, 86.8 at SS and 78.9 at FF in
sign-off, so neither of the flow's corners flagged it against a bound of its own, and nothing repaired clock nets
after the tree.

The fix is a step of the ECO (8a32300, flow/eco_clock.tcl), since the tree stage's rerun costs a rebuild:

- Once setup and hold are met, each round's result is timed at TT in an OpenROAD process of its own: the
  platform's typical Liberty and the macros' views, the round's extraction and the routed stage's constraints. On
  route-13's final database it gave 80.954 ps on ``entry[120]``, as sign-off did.
- Every register clock pin over 55 ps (5 ps under the limit) moves in the next round to the nearest clock buffer
  at the same depth below the same root, at most three pins more on any buffer; both nets are routed again with
  the round's other changes, and the round repairs timing as any other.
- The reader of that timing stops on a report cut before its count or a slew that is not a finite number
  (``scripts/eco_clock_self_test.tcl`` with tests/cases/eco_clock_slew_*.txt, run before the stage and in CI). Its
  first run took ``INF`` as a number, which the reader now refuses.
- ``MSCH_ECO_FROM=N`` resumes after a saved round. Rounds 1 to 3 are unchanged by the step, which only acts once
  timing is met. This run loaded round 3's database from disk where a clean run continues in the same session, so
  a clean run's round 4 may differ in the names of new cells.

The clock step's walk up the tree repeats the one in flow/clock_reparent.tcl (``duplicates`` finds the pair). The
copy stays in the ECO, since editing the tree step's file makes every later stage run again.

The ECO stage
=============

``MSCH_ECO_FROM=3 make eco FLOW_WORK=build/flow10 NUM_CORES=12`` took 51 min 52 s (08:57 to 09:49), with a
40.7 GB peak in the detailed router.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted before the round: setup WNS / TNS, hold WNS (ps)
     - Clock slew at TT before the round
     - Repair
     - Routed again
     - Detailed route passes (violations)
   * - 4
     - 0.00 / 0.00, +5.01 (round 3's result, extracted again)
     - 80.95 ps at worst over 15,434 pins, 3 over 55
     - the three pins moved (FLW-0918): ``entry[120]`` from 59.2 um to 9.8 um (``clkbuf_leaf_18``),
       ``entry[121]`` from 57.8 to 11.2 um (``clkbuf_leaf_18``), ``entry[329]`` from 53.8 to 6.7 um
       (``clkbuf_leaf_2``); setup on the wire-load view of the moved nets: 8 endpoints under the 20 ps margin,
       3 pin swaps; no hold endpoint, no chains, no useful skew
     - 3 nets on changed cells and the three clock nets; 9 nets without wires
     - 93, 0 (26 min 33 s)
   * - after round 4
     - 0.00 / 0.00, +5.01
     - 51.63 ps at worst (a macro's clock pin), 0 over 55
     - FLW-0911: setup, hold and the clock slew at TT met after 4 rounds
     -
     -

The route's wire went from 979,539 um (route-13) to 979,446 um and its vias from 1,223,448 to 1,223,458. ``make
signoff`` ran ORFS's finish step (09:50 to 10:00) before the sign-off run. Hold buffers in the final database
(``make hold-summary RUN=route-14``, ``hold-summary.txt``): 10,931, 796.87 um2, 5.47% of the standard-cell area,
as in route-13.

.. image:: layout.png

The final database (``6_final.odb``, flow/picture.tcl, quantized to 64 colours).

.. image:: clocks.png

The clock nets and clock buffers of the final database, with the registers and macros (ORFS's final report,
``final_clocks.webp.png`` of build/flow10, reduced to 1,000 pixels and 64 colours).

.. image:: congestion.png

ORFS's routing-congestion heat map of the final database (``final_congestion.webp.png`` of the same report, reduced
the same way). The global route under it, unchanged since route-11 (``5_1_grt.log``), ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              340780        193201           56.69%             0 /  0 /  0
    M3              724467        362731           50.07%             0 /  0 /  0
    M4              934348        473650           50.69%             0 /  0 /  0
    M5              971009        323829           33.35%             0 /  0 /  0
    M6              755502        245847           32.54%             0 /  0 /  0
    M7              741648         80771           10.89%             0 /  0 /  0
    Total          4467754       1680029           37.60%             0 /  0 /  0

The whole sign-off run
======================

``make signoff FLOW_WORK=build/flow10 NUM_CORES=8`` at 8a32300 (``scripts/signoff_all.sh``: ``signoff run
--record -j 8`` into build/signoff/msch, with ``make targets``, ``make idle-power``, ``make scan-flush`` and ``make
reset-sim`` beside it), 1 h 33 min (09:49 to 11:23), with the pending list of 8a32300.

Verdict: **SIGNOFF FAIL**, 28 checks passed and ``clocks`` failed only on its pending row: "nothing fails under the
pending row msch:clocks: remove the row". Every clock item met, clock slew at TT 48.312 ps at worst
(``u_picker.tick_count[2]``) with 0 of 15,413 pins over 60, in both modes. The row is removed (1afc533); the
release run below ran with the pending list as committed there.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Class
     - route-05 (whole run)
     - route-13 (whole run)
     - route-14 (whole run)
   * - setup, worst view
     - -50.7 ps at func SS over 212 endpoints
     - +11.2 ps at func SS (mclk); fclk +19.5 ps
     - +15.8 ps at func SS (mclk); fclk +19.5 ps
   * - hold, worst view
     - -26.3 ps at shift FF over 925
     - +5.2 ps at FF in both modes
     - +5.2 ps at FF in both modes
   * - electrical
     - 35 slew misses at SS
     - met; worst slew 301.6 ps at SS against 320
     - met; worst slew 314.6 ps at FF, 301.6 at SS, against 320
   * - clocks
     - mclk port window 82.0 ps against 55.6; clock slew 336 ps on 20 pins
     - port windows met (mclk 28.7 ps); clock slew 80.95 ps at TT on 3 pins
     - met: port windows (mclk 28.8 ps at SS against 55.6), clock slew 48.3 ps at TT against 60
   * - drc
     - 30 M7.W.3 markers
     - met on 77 sampled windows
     - met
   * - IR drop (static, bumps as sources)
     - 2.20% VDD, 2.58% VSS
     - 2.56% VDD, 2.75% VSS
     - 2.56% VDD (16.1 mV), 2.75% VSS (17.3 mV), against 3%

The worst setup and hold path of each mode and corner are in ``worst-paths.txt`` (``scripts/worst_paths.py`` on
build/signoff/msch), and every figure per mode, corner and clock in ``timing-summary.txt`` (``make timing-summary
RUN=route-14``). The worst setup path at SS runs from ``u_picker.issue[26]`` to ``gen_port[2].u_queue.candidate[53]``
(+15.8 ps); the worst hold path at FF from ``gen_port[2].u_unroller.done_slots[0][0]`` to
``u_mclk_drained_sync.stage1`` (+5.2 ps).

The project's own scripts beside it (``targets.csv``, with the idle-power rows):

- ``make targets``: FAIL on clock insertion alone, pending after three attempts: mclk 479.61 ps (route-13
  487.01; the moved sinks were mclk's latest), fclk 479.38, rclk 455.8, tclk 522.44 over the three trees (525.51),
  against 350. Skew mclk 54.49 (61.89), fclk 51.31, rclk 18.34, tclk 58.82 ps (61.89); hold buffers 5.469%
  (10,931); SLVT 11.148% of cells; starting utilization 52.19%; die 36,381.2 um2; aspect 1.5971; 109,404 logic
  cells. All pass.
- ``make idle-power``: 13.50% of full load (idle 3.98 mW, of it 2.43 mW leakage and 1.08 mW clock), PASS.
- ``make scan-flush``: 16 of 16 chains, 15,393 scan cells, PASS; its self-test failed one chain on the cut netlist,
  as expected.
- ``make reset-sim``: RESET PASS on the final netlist.

The release run
===============

With the ``msch:clocks`` row removed (1afc533), ``signoff run signoff/msch.toml -D flow=build/flow10 -j 7
--release --out build/signoff/release14b`` on the same database: **SIGNOFF PASS** ("29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults"), with ``record`` 24 of 24 against the figures that the whole run wrote.
An earlier release run beside the whole run, with the row still listed (build/signoff/release14), gave SIGNOFF FAIL
on that row alone. The clock-insertion rows in signoff/pending are the project's own targets, which sign-off does
not judge; the design is not signed off for them.

Hand-off views
==============

``make handoff FLOW_WORK=build/flow10 SIGNOFF_OUT=build/signoff/msch`` (19 min 36 s, 3 threads) built and read back
every view, and ran the pin-order step: its bad cases failed, and the check found 3,340 pins against 3,340 rows with
0 differences. The model sessions read setup +15.8, +85.2 and +120.0 ps and hold +6.6, +5.8 and +5.2 ps at SS, TT
and FF, as the sign-off run did.

CI: a clean clone of 1afc533 with an empty HOME ran ``.ci/run``: "ci: 8 passed, 0 failed" in 17 min 20 s.

Still open
==========

- Clock insertion in every domain (pending after three attempts): 455.8 to 522.4 ps against 350.
- ``make signoff`` has not run from a clean checkout; this run resumed the ECO after route-13's third round.
