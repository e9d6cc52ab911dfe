===================================================================================
route-11: flow10 rebuilt from a clean folder, routed, and the ECO stage stopped
===================================================================================

The whole flow of 190b00f (whose flow files are those of 1c7593a) from synthesis in an empty build/flow10, with
route-10's thread counts: ``make place`` on 6 threads (26 min 33 s), ``make cts`` on 4 (28 min 39 s), ``make
global-route`` on 10 (1 h 12 min 29 s), ``make route`` on 12 (1 h 23 min 28 s, peak 37.2 GB). route-10's own detailed
route was lost with its work folder before it ended. Then ``make eco`` on 12 threads with flow/useful_skew.tcl in the
ECO, stopped in its detailed route (below). Figures at SS unless named.

.. image:: layout.png

The routed database (``5_route.odb``, flow/picture.tcl, quantized to 64 colours).

The rebuild repeats route-10
============================

Every figure of route-10's global route came back the same: setup before the repair -198.79 ps (TNS -158.3 ns),
hold -45.87 ps; slew repair 276 buffers in 170 nets; setup repair to -10.997 ps with RSZ-0062 (84 buffers, 1,166
resized, 2 clones, 44 pin swaps); hold repair stopped at its bound after 2,158 buffers (FLW-0920) at -25.031 ps on
``gen_port[3].u_queue.entry[120]/SI``; 1,315 chain buffers on 1,278 endpoints; WNS -11.01, TNS -15.27, hold +6.66 ps
in the flow's view. So runs at these thread counts repeat.

Global route on the sign-off constraints
========================================

A scratch script with one corner loaded per run, the sign-off constraints of each mode and the router's parasitics
(``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``): ``func`` SS setup -4.48 ps on 1 endpoint (``gen_port[2].u_queue.candidate[53]``),
hold +12.62 ps; ``shift`` SS met (hold +33.96 ps); ``func`` FF met (hold +6.65 ps); ``shift`` FF met (hold +8.66 ps).
The flow's constraints read -11.0 ps on the same database.

Skew on purpose at the P2 capture registers
===========================================

After the repair, ``candidate[53]`` launches paths with 29.7 ps to spare and its inputs have 29.5 ps of hold slack
(flow constraints, both corners), so the earlier finding that skew cannot help (both sides negative) held before the
repair only. flow/useful_skew.tcl puts one BUFx2 on the clock pin of such a register. Trials on a copy of
``5_1_grt.odb`` (router parasitics, flow constraints):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup before / after
     - Launch slack before / after
     - Hold slack before / after
   * - ``gen_port[2].u_queue.candidate[53]``
     - -11.0 / +10.6 ps
     - 29.7 / 4.8 ps
     - 29.5 / 19.7 ps
   * - ``candidate[60]``
     - -3.1 / +18.8 ps
     - 101.6 / 71.9 ps
     - 59.4 / 45.2 ps
   * - ``candidate[56]``
     - -1.1 / +21.0 ps
     - 126.3 / 95.7 ps
     - 37.3 / 23.0 ps

After the incremental global route the flow's view read setup met (worst mclk endpoint +2.3 ps), hold +6.66 ps
unchanged, no slew or capacitance miss. One buffer costs 30.0 ps at SS with the early derate and 21.5 ps at FF. The
step's own bad case: with a 40 ps margin it put in no buffer and named the three registers with their figures
(FLW-0933). An earlier version that took buffers out again after a look at the timer was not kept; the timer's
-6,165 ps seen in that trial came from the state between ``global_route -start_incremental`` and its end, not from
the buffers, as the same figure showed with no buffer in.

Routed and extracted
====================

The detailed route ended without violations after the 0th to 6th iterations (33,413, 7,169, 3,839, 99, 13, 10, 10,
0); wire 977,976 um, 1,218,575 vias; antenna check 0 net and 0 pin violations. The ECO stage's extraction
(``5_4_eco_before.spef``), before any change:

.. list-table::
   :header-rows: 1

   * - Class
     - Global route (flow view)
     - Routed and extracted
   * - Setup, flow constraints
     - -11.0 ps, 3 endpoints
     - -45.12 ps, 60 endpoints, TNS -411.6 ps (``gen_port[2].u_queue.candidate[53]``)
   * - Hold, flow constraints, both corners
     - +6.66 ps
     - -2.16 ps
   * - ``func`` SS, sign-off constraints
     - -4.48 ps, 1 endpoint
     - setup -45.12 ps, 61 endpoints, TNS -412.5 ps; hold +1.54 ps; 109 slew misses
   * - ``shift`` SS
     - met
     - met, hold +32.17 ps
   * - ``func`` FF
     - met
     - met, hold +0.22 ps; 142 slew misses
   * - ``shift`` FF
     - met
     - met, hold +5.51 ps

The gap between the corrected global-route estimate and extraction on the P2 loop is again about 34 ps (route-05:
-43.0 to -50.7 ps after its correction), so the estimate's correction does not hold on this route. Not yet measured
layer by layer.

``make targets`` on ``5_route.odb`` with that SPEF: skew mclk 62.19, fclk 51.44, rclk 18.34, tclk 62.19 ps over the
three trees, PASS; insertion 487.35, 479.4, 455.89, 525.68 ps, MISS; start utilization 52.19%, die 36,381.2 um2, aspect
1.5971, SLVT 11.06% and hold buffers 5.3% (10,570) PASS. The tree's own estimate had 36.8, 24.6, 18.2 and 31.5 ps (cts-05): the routed skew is
25 to 31 ps above it in mclk, fclk and tclk.

The ECO stage
=============

``make eco`` (12 threads): slew repair 15 buffers in 19 nets; setup repair from -45.12 ps to 0.0 ps in its own view
(28 resized, 1 clone, 7 pin swaps), after ``EST-0027 no estimated parasitics. Using wire load models`` for the nets
it changes; the skew step found one endpoint at 0.0 ps and no room (FLW-0933); hold repair 44 buffers to +5.1 ps; no
chains; 216 nets taken for routing again. Its detailed route then had 2,476,289 violations at 70% of its first
iteration and 45.1 GB in use after 11 min, and was stopped: it does not route only the 216 nets. This is the same
stage that ran out of memory on route-04. Cause not yet traced; the ECO's figures after repair are the resizer's
and not an extraction.

What is open
============

- The ECO's detailed route: find why it takes the whole design, and route only the changed nets.
- Setup -45.1 ps at SS on the P2 loop, routed and extracted; the skew step is in the ECO but has not reached a
  routed result.
- Slew: 109 pins at SS and 142 at FF over 320 ps, routed and extracted.
- Insertion over 350 ps in every domain; mclk, fclk and tclk skew 25 to 31 ps above the tree's estimate.
- The estimate gap of about 34 ps on the P2 loop.
