===================================================================
route-09: flow10's global route and its repair (not routed)
===================================================================

Flow of 13d77bf on route-06's placement, with flow10's tree (run cts-05), in build/flow10. ``make global-route``,
10 threads. Figures at SS with the corrected global-route estimate (flow/layer_rc.tcl).

.. image:: layout.png

The global-route database before the repair (``5_1_grt_route.odb``, flow/picture.tcl, quantized to 64 colours).

Global route
============

No overflow after the extra rounds, 37.60% usage, 1,178,334 um::

    Layer   Resource  Demand   Usage
    M2        340780  193201  56.69%
    M3        724467  362731  50.07%
    M4        934348  473650  50.69%
    M5        971009  323829  33.35%
    M6        755502  245847  32.54%
    M7        741648   80771  10.89%

Before the repair: setup -198.8 ps (TNS -158.3 ns), hold -45.9 ps.

The P2 loop on the three trees
==============================

Setup endpoints below 0 ps on each global route before repair, by kind (``find_timing_paths``, SS):

.. list-table::
   :header-rows: 1

   * - Run (tree)
     - Clock-gate enables
     - Queue, tracker and picker registers
     - Other
   * - route-07 (flow7)
     - 11, TNS -1.3 ns, worst -251.7 ps
     - 1,288, TNS -86.6 ns
     - 101, TNS -4.4 ns
   * - route-08 (flow9)
     - 8, TNS -0.9 ns, worst -227.1 ps
     - 1,537, TNS -129.9 ns
     - 98, TNS -4.3 ns
   * - route-09 (flow10)
     - 11, TNS -1.2 ns, worst -194.1 ps
     - 1,650, TNS -145.7 ns
     - 187, TNS -11.4 ns

Over the 400 worst of these paths into the queues' candidate and status registers and the tracker, the capture
clock came on average 4.9 ps after the launch clock on flow7's tree and 5.7 ps after it on flow10's (late arrival
at the clock pins, ``test_mode`` at 0). The trees' skew on these paths is the same, so the P2 data paths themselves
are what grew from flow7 to flow10. flow10's worst paths start at one queue's ``status`` register and end at another
queue's ``candidate`` registers (``gen_port[0].u_queue.status[0]`` to ``gen_port[3].u_queue.candidate[62]``,
-198.8 ps), where flow7's start at the picker's ``issue`` and the tracker's ``legal_ahead``. Why the data paths grew
is not yet traced.

Repair on the route
===================

- Slew: 170 misses, 276 buffers in 170 nets and 40 cells resized.
- Setup, with the 7 ps margin: 991 endpoints. The repair ended at -11.0 ps over 8 endpoints (TNS -15.3 ps), on
  ``gen_port[2].u_queue.candidate`` of the P2 loop, with 84 buffers and 1,166 cells resized (1,014 Vt swaps); on
  its way the worst endpoint was at times the reorder buffer's write-clock gate enable. route-07: +8.35 ps,
  route-08: -25.45 ps.
- Hold, 10 ps margin, bounded at 2% of the instances in buffers: 3,731 endpoints. The repair reached -25.0 ps on
  ``gen_port[3].u_queue.entry[120]/SI`` and TNS -0.198 ns with about 1,020 buffers by iteration 1,190, and then
  placed about 1,100 more by iteration 2,340 with no gain in either: the buffer bound stops the stall, but late.
  At 2,158 buffers the bound ended it with an error of the resizer's (``RSZ-0060 Max buffer count reached``), which
  stopped the stage: no repaired database was written, and the chains did not run. The flow now catches that error
  and goes on to the chains (the commit after this record); that path has not yet run: a check on this route's
  database with a bound of 0.005% placed all 83 buffers that SS alone asked for without reaching the bound.
