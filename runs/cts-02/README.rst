=====================================================================
cts-02: the frozen RTL, port outputs met, trees 371 to 467 ps deep
=====================================================================

The frozen RTL (d8c8bdf: outputs gated by reset synchronizers of their own, clock gates on ICGx4) through synthesis,
untimed placement, clock tree and hold repair, with the flow of commit d9b5b0e in its own work folder (8 threads).
Placement took the same 25 minutes as place-04. Timing is at SS with placement parasitics.

.. image:: layout.png

Placement, ideal clocks (``make place-report``, ``flow/report_paths.tcl``)::

    core 236.52 x 147.96 um, 34995 um2
    cells 101333, 13850.9 um2; taps 117.8 um2; macros 5149.8 um2
    utilization 54.6% (cells, taps, macros over the core)
    SLVT 15.0% of cells
    mclk  setup worst slack -271.3 ps   u_bank_tracker.bank_open[9] -> gen_port[1].u_queue.candidate[60]
    fclk  setup worst slack -114.5 ps   u_write_buffer.row_address[6] -> write-buffer macro (half cycle)
    tns max -146893.56
    P2 loop -46.3 ps; tracker clock-gate enable +120.5 ps

The port outputs have left the failing list: of 1,575 failing endpoints, 1,409 are queue registers (entry,
candidate, same_address, older, status, age), the paths that the timing-driven placement of place-03 had met.

Tree (``make targets`` on the saved tree, before repair)::

    mclk  skew  66.7 ps  insertion 396.3 ps
    fclk  skew  79.2 ps  insertion 435.9 ps
    rclk  skew  31.4 ps  insertion 371.2 ps
    tclk  skew 143.1 ps  insertion 466.6 ps   (all three trees in shift)

Hold repair without margin placed 3,178 buffers, against 6,600 in cts-01, and left the worst hold slack at
-0.06 ps. Setup after the tree was -303.6 ps with a TNS of -258 ns.

A setup repair on the saved tree followed (``MSCH_REPAIR_ITERATIONS=300`` on the command line, 8 threads, beside a
sign-off run). Unlike cts-01's, it converges: the worst endpoints move from the queue candidates to the tracker,
and the failing endpoints' TNS falls from -258 ns to -20 ns, though the pass ran past its 300 iterations and had not
finished when this record was written::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -303.626 |   -79287.4 |  -258398.7 |   2647
        250*  |       3 |     212 |       39 |      0 |    11 |    +0.0% |  -97.375 |   -72481.6 |   -52714.9 |   2647
        422*  |       5 |     346 |       63 |      0 |    15 |    +0.1% |  -96.009 |   -70121.2 |   -20493.4 |   2647

It made no database, so the targets and the sign-off run below are on the tree after hold repair alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01 (RTL 3956aee, ICGx1)
     - cts-02 (RTL d8c8bdf, ICGx4)
   * - fclk setup at placement (ps)
     - -345.7
     - -114.5
   * - TNS at placement (ps)
     - -278,272
     - -146,894
   * - clock skew mclk / fclk / rclk / tclk (ps)
     - 185 / 112 / 15 / 185
     - 67 / 79 / 31 / 143
   * - insertion mclk / fclk / rclk / tclk (ps)
     - 613 / 559 / 512 / 643
     - 396 / 436 / 371 / 467
   * - hold buffers
     - 6,600
     - 3,178

What is left: the insertion delay is still 21 to 117 ps over 350 ps, and the shift-mode skew over the three trees is
143 ps, because each tree is balanced alone; the three need one latency target. The queue paths need the
timing-driven placement back, or a setup repair that converges.
