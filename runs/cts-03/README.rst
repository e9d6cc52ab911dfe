============================================================================
cts-03: place-06's tree, setup met after repair, hold met with 5,096 buffers
============================================================================

place-06's placement through the clock tree and the repair stage (flow/cts_repair.tcl), in build/flow3 with 8
threads, flow of commit 0f3b368. Timing is at SS (setup) and FF (hold) with placement parasitics and the flow's
constraints.

.. image:: layout.png

The tree took 5 minutes and the repair 16. Setup after the tree was -136.5 ps over 207 endpoints (TNS -4.0 ns), the
worst at the back end's clock-gate enable and the queue candidates; 249 iterations met it::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |  ...  |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -136.505 |  ...  |    -4037.1 |    207
        249+  |       1 |      38 |        4 |      0 |     1 |    +0.0% |    0.860 |  ...  |        0.0 |      1

Hold repair without margin then found 3,312 endpoints, nearly all scan inputs, the worst -81.9 ps, and met them
with 5,096 buffers (worst hold -0.19 ps, after detailed placement).

Own targets on the repaired tree (``make targets``, placement estimate, targets.csv)::

    mclk  skew  66.6 ps  insertion 405.9 ps
    fclk  skew  89.1 ps  insertion 436.4 ps
    rclk  skew  37.7 ps  insertion 377.1 ps
    tclk  skew 143.4 ps  insertion 467.7 ps   (all three trees in shift)
    hold buffers 2.67% of cell area (5,096), SLVT 9.7% of cells, 101,944 logic cells
    core 235.44 x 147.42 um, utilization 52.2% at floorplan, 54.9% with the tree and repairs

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-02 (untimed placement)
     - cts-03 (timing-driven)
   * - setup after the tree (ps)
     - -303.6
     - -136.5
   * - setup after repair (ps)
     - -96.0 (repair stopped)
     - +0.9
   * - hold buffers
     - 3,178
     - 5,096
   * - fclk skew (ps)
     - 79.2
     - 89.1

The trees are as deep as before and fclk's skew rose over 80 ps. The skew over the three trees in shift and the
insertion delay stay open, as in cts-02. The macro grid of this floorplan left four mirrored reorder macros with
one VSS strap (``make floorplan-check``, fixed in the flow after this run). The figures in targets.csv carry the
commit that was checked out when they were measured (39b5c4f); the database is from 0f3b368's flow.
