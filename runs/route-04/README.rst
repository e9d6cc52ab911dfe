==============================================================================
route-04: detailed route, finish and a first sign-off run on the routed layout
==============================================================================

build/flow4 of route-03 (synthesis to the repair on the global route, unchanged inputs), routed again with the
flow's detailed route on 12 threads (``make route NUM_CORES=12``). Timing in this record is from the sign-off
command's own reports where a check is named, else the flow's (SS for setup, FF for hold).

Detailed route
--------------

The route repeated route-03's exactly: the same violations per pass (33,907, 6,999, 3,853, 88, 6, 6, 0), the same
987,040 um of wire and 1,200,719 vias, in 2 h 48 min with a 37.8 GB peak. A fixed thread count gives the same route.

Finish without the ECO
----------------------

A copy of the routed work folder went through ``make eco final MSCH_ECO=0``: ORFS's fill step, its final report
(8 minutes) and the GDS (155 MB). ORFS's own IR estimate at the finish: worst drop 6.3 mV on VDD and 22.8 mV on
VSS.

Sign-off on the routed layout
-----------------------------

``make signoff FLOW_WORK=build/flow4-noeco MSCH_ECO=0 NUM_CORES=9`` (``signoff run ... --record``) ran for about an
hour beside the ECO below, and the machine was then restarted with four checks still running (clocks, sdc,
constrained, exceptions). The run therefore has no verdict and no record in runs/signoff.csv. What had finished:

- passed: lock, placement, size, design (14 of 14), structure, grid, bench, coverage, crossings, equiv, macros,
  rtl (6 of 6), gatesim (24 of 24), mutants (2 of 2; the survivors the tool lists are ``bank_tracker.sv`` line 92,
  ``|column_timer`` stuck at 0, and the write-clock inverter of the 64x64 macro wrapper, line 17).
- lvs, parasitics, corners, power, ir and routing met every item and failed only because their rows were still
  in signoff/pending.
- not applicable: frozen, rebuilt, antenna.
- electrical: 194 pins over the 0.32 ns slew limit at SS (55 at TT, 64 at FF); the worst is
  ``clkbuf_leaf_5_u_backend.gated_clk/A`` at 0.4455 ns, behind the 128 um net of the backend's mclk tree that
  route-03 found, then ``_120448_/B2`` at 0.387 ns.
- slack: setup func SS -63.1 ps over 213 endpoints (TNS -2.62 ns), worst path from
  ``gen_port[0].u_cmd_fifo.read_binary[0]`` to ``gen_port[0].u_queue.status[8]``; setup TT +66.3 ps, FF +107.4 ps;
  shift setup +4.1 ns. Hold func SS -50.0 ps, TT -82.6 ps, FF -102.0 ps (225 endpoints at FF), worst from
  ``entry_age[14]`` to the scan input of ``u_backend.drain_state[0]``; shift hold at FF misses on 2,223 endpoints
  (TNS -16.08 ns).
- drc: M6.W.2 (M6 at most 640 nm wide), 29 markers in 77 of 384 sampled windows. The deck also reports 55,008
  markers in 17 rules inside the kit's own cells, which the check does not count against the design.

The M6 width markers come from the power grid. Each macro's M5 straps are joined to the 1.6 um M8 straps with
``add_pdn_connect -layers {M5 M8}``; the via stack's M6 pad takes the whole crossing, 0.216 by 1.574 um, and M6
runs horizontally, so the pad is 1.574 um wide by the deck's measure. Building the grid on the floorplan database
with the flow's grid script and counting the M6 shapes of its vias found 686 taller than 640 nm.

The project's own target scripts on this database (``scripts/signoff_all.sh``):

- outline 235.44 x 147.42 um (miss against about 200 x 125), aspect 1.597, utilization at the start of placement
  52.19%, at the end 55.64%.
- hold buffers 3.561% of standard-cell area (6,877 cells), SLVT 10.155% of cells; 103,870 logic cells.
- clocks at SS with the extracted parasitics (skew / insertion, ps): mclk 199.67 / 510.65, fclk 89.62 / 439.32,
  rclk 28.93 / 404.44, tclk over the three trees 232.54 / 542.12. Only rclk's skew meets 80 ps; no insertion
  meets 350 ps.
- idle power at SS: 3.671 mW idle (leakage 2.131, clock 1.061, logic 0.479) against 28.61 mW at full load
  (leakage 1.605, clock 12.52, logic 14.48), 12.83% (limit 15%); the macros draw 57.68 and 2.71 mW.
- scan flush: 16 of 16 chains, 15,393 cells, 2 lockup latches. Reset simulation: no control output unknown.

The timing ECO
--------------

``make eco`` on build/flow4 (flow/eco.tcl, 10 threads): against the extracted parasitics, setup -63.1 ps and
hold -102.0 ps before; repair_design added 82 buffers for 94 slew violations; the setup repair reached about
-12.8 ps, and hold repair placed 1,410 buffers to +5 ps with no chains needed; 3,094 nets were routed again
globally. Its detailed route worked on the whole die (20% of the first pass after 10 minutes), reached 36 GB
beside the sign-off run and was killed for lack of memory. The ECO's detailed route needs the machine to itself.

Two faults of the ECO stage were found and fixed on the way: the detailed router refuses
``-bottom_routing_layer`` on a routed database (DRT-0509), so the stage now takes ORFS's route options and the
database's layers (e60b821); and the stage retries a net when the router stops on a pin without access point
(decca86).

Pictures
--------

``layout.png``: the routed layout with the clock nets. ``congestion.png``: the global route's RUDY map on the
database after the repair on the route. ``clocks.png``: ORFS's picture of the final clock trees.

The work folders of this run were lost with the machine; route-05 rebuilds them from the committed flow.
