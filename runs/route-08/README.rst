===================================================================
route-08: flow9's global route and its repair (not routed)
===================================================================

Flow of 4851203 on route-06's placement, with flow9's tree (run cts-05), in build/flow9. ``make global-route``,
8 threads. Figures at SS with the corrected global-route estimate (flow/layer_rc.tcl).

.. image:: layout.png

The global-route database before the repair (``5_1_grt_route.odb``, flow/picture.tcl, quantized to 64 colours).

Global route
============

No overflow after the extra rounds, 37.62% usage, 1,178,451 um::

    Layer   Resource  Demand   Usage
    M2        340780  192199  56.40%
    M3        724467  362576  50.05%
    M4        934348  472736  50.60%
    M5        971009  322212  33.18%
    M6        755502  247297  32.73%
    M7        741648   83718  11.29%

Before the repair: setup -255.8 ps (TNS -135.1 ns), hold -38.6 ps. flow7 on the same placement: -251.7 ps
(TNS -92.2 ns) and -41.5 ps.

Repair on the route
===================

- Slew: 172 misses, 277 buffers in 171 nets and 41 cells resized.
- Setup, with the 7 ps margin: 1,012 endpoints (flow7: 875). The repair ended at -25.45 ps over 4 endpoints
  (TNS -46 ps), on ``gen_port[3].u_queue.candidate[59]`` of the P2 loop, with 1,012 cells resized (880 Vt swaps),
  74 buffers and 28 pin swaps. On its way the worst endpoints were the bank tracker's clock-gate enable and the
  queues' candidates. flow7's tree, with its padding at the gates and not below them, ended at +8.35 ps.
- Hold, 10 ps margin: 5,216 endpoints, -38.7 ps, TNS -7.49 ns. The repair reached -19.8 ps and TNS -95 ps with
  2,197 buffers by iteration 1,630, on ``gen_port[3].u_queue.entry[120]/SI``, and then placed 1,800 more buffers
  in 2,300 iterations with no gain, past the 3,500 iterations that ``-max_iterations`` was to allow: that option
  does not bound the hold repair. It was stopped by hand at iteration 3,910, and the stage wrote no repaired
  database. The flow now bounds the hold repair by 2% of the instances in buffers (8c4a207 and the commit after it).

Not routed
==========

Setup at -25.45 ps is short of the 7 ps gap that the conditions for a detailed route ask for, and the hold repair
did not finish. flow10's tree (run cts-05) followed on the same placement with lower skew and insertion; its global
route is run route-09.
