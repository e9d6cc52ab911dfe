=================================================================================
place-06: a pin channel for each write-buffer macro, timing-driven placement back
=================================================================================

The frozen RTL through synthesis, floorplan and placement at commit 810bb89, in work folder build/flow3 with 8
threads: synthesis keeps the RTL's flop arrays and state encodings (flow/synth_flops.tcl), each write-buffer macro
has a pin channel of its own, the macro grid's straps stand twice as far apart, and the placement is
timing-driven again. Timing is at SS with the ``func`` constraints, ideal clocks and placement parasitics.

.. image:: layout.png

Why the write buffer moved
--------------------------

Before this run, the global router was tried on place-05's placement alone (no pin access, three rounds, 2
threads, about four minutes each). Every overflowing gcell lay in the write buffer, x = 80 to 150 um and y = 0 to
40 um. There the mirrored pairs faced one 8 um channel with 424 pins, which the channel's vertical tracks could not
carry out, and the only horizontal layer over a macro (M6) is cut by the macro grid's via stacks wherever an M8
strap crosses::

    place-05, macro straps 2.16 um apart (three rounds)
    M2   798451   413512   51.79%   3 / 0 /   88
    M4   844987   436493   51.66%   4 / 0 /  320
    M6   661247   232749   35.20%   7 / 0 / 1499
    Total overflow 1,913 units in 1,049 regions, 330 of them gcells of zero capacity

.. list-table::
   :header-rows: 1

   * - Trial on place-05's placement
     - Overflow after three rounds
     - M6 overflow
   * - as placed
     - 1,913
     - 1,499
   * - macro straps 4.32 um apart
     - 1,438
     - 1,008

A third trial moved the macros on the placed database and legalized it, which crowded thousands of cells onto
the ends of the rows, so its figures were not used. The new floorplan stands every write-buffer macro R0 with a
10.8 um channel on its pin edge, and rows end 5.4 um from a macro so that no channel holds a row.

Results
-------

::

    core 235.44 x 147.42 um, 34709 um2
    cells 94924, 13135.0 um2; taps 82.9 um2; macros 5149.8 um2
    utilization 52.9% (cells, taps, macros over the core)
    SLVT 8.8% of cells
    mclk  setup worst slack -27.3 ps   gen_port[3].u_queue.candidate[29]
    fclk  setup worst slack  -7.1 ps   gen_port[1].u_port.wr_ready_q, from dsp_wr_valid
    tns max -765.59

The global router on this placement (same trial, 15 rounds allowed) ended without overflow after 10 rounds in 2.4
minutes::

    M2   795214   361245   45.43%   0 / 0 / 0
    M3  1092958   433799   39.69%   0 / 0 / 0
    M4   838852   356572   42.51%   0 / 0 / 0
    M5   866774   227041   26.19%   0 / 0 / 0
    M6   661699   172519   26.07%   0 / 0 / 0
    M7   641905    51889    8.08%   0 / 0 / 0

.. image:: congestion.png

.. list-table::
   :header-rows: 1

   * - Figure
     - place-05 (untimed)
     - place-06 (timing-driven)
   * - mclk worst slack (ps)
     - -271.3
     - -27.3
   * - fclk worst slack (ps)
     - -114.5
     - -7.1
   * - TNS (ps)
     - -146,894
     - -766
   * - cells
     - 101,333
     - 94,924
   * - trial global-route overflow
     - 1,913 (three rounds)
     - 0 (ten rounds)

The timing-driven placement took 12.6 minutes, with two repair passes of the placer that added 3,360 and 5,076
buffers. The trial routes ran without pin access and are no substitute for the flow's own global route.
