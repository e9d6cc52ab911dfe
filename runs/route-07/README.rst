===================================================================
route-07: flow7's global route and its repair (not routed)
===================================================================

Flow of 888d1a7 on route-06's placement, with flow7's tree (run cts-05), in build/flow7. ``make global-route``,
8 threads. Figures at SS with the corrected global-route estimate (flow/layer_rc.tcl).

.. image:: layout.png

The global-route database before the repair (``5_1_grt_route.odb``, flow/picture.tcl, quantized to 64 colours): the
clock ports in green, the clock muxes and gates in yellow. 18 gates now stand among their registers instead of in the
centre cluster.

Global route
============

No overflow after the extra rounds, 37.78% usage, 1,183,300 um (route-06: 38.0%, 1,191,830 um)::

    Layer   Resource  Demand   Usage
    M2        340780  192754  56.56%
    M3        724467  364549  50.32%
    M4        934348  473862  50.72%
    M5        971009  324711  33.44%
    M6        755502  248249  32.86%
    M7        741648   83601  11.27%

Before the repair: setup -251.7 ps (TNS -92.2 ns), hold -41.5 ps (route-06: -234.9 ps, TNS -214.4 ns, and
-103.8 ps). The far leaf of route-06's back-end tree, whose 166.6 ps input net set its hold miss, is gone: flow7's
reparent step moved it to a branch buffer 4.2 um away.

Repair on the route
===================

- Slew: 186 misses, 317 buffers in 183 nets and 44 cells resized.
- Setup, with the 7 ps margin of the estimate gap: 875 endpoints, the worst on the P2 loop (queue candidates, the
  tracker's ``open_row``). The repair ended at +8.35 ps, TNS 0 (route-06: -17.0 ps over 3 endpoints), with 79
  buffers, 947 cells resized (836 of them Vt swaps), 28 pin swaps and 2 clones.
- Hold, 10 ps margin: 5,353 endpoints, -41.5 ps, TNS -15.1 ns. The repair reached -27.1 ps and TNS -0.27 ns by
  about 1,460 iterations and -14.5 ps and TNS -0.17 ns by about 3,500, on scan inputs in the back end
  (``u_backend.pending_tail[3]/SI``), and then held both for 1,800 iterations while it placed 1,300 more buffers
  (3,568 in all at iteration 5,260). It was stopped there, and the stage wrote no repaired database.

The worst hold path before the repair, ``u_write_buffer.release_toggle[60]`` to ``u_backend.rob_write_data[56]/SI``
(-25.4 ps at SS on the router's parasitics), launches at 361.0 ps and captures at 451.4 ps: the capture leaf
``clkbuf_leaf_33_u_backend.gated_clk`` takes 63.7 ps into 19.5 fF behind a branch buffer with 21 loads and 74.7 fF.
On the tree's estimate the back end's gated branch spread 361.5 to 407.3 ps.

Not routed
==========

flow7's fclk and tclk skew (93.8 and 97.5 ps on the tree's estimate) missed 80 ps, which the conditions for a
detailed route exclude, and flow9's tree (run cts-05) meets them. The stall of the hold repair is bounded in the
flow since 4851203: at most 3,500 iterations, then a chain of buffers on each endpoint left (flow/hold_chains.tcl).
