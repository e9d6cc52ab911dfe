===================================================================
place-04: scan chains and centre clock cluster, placement untimed
===================================================================

The first placement with everything that the flow adds before the clock tree: scan flops, the scan-enable tree,
sixteen stitched chains with two lockup latches, and the three clock muxes with the 22 root gates fixed at the
core centre. Flow at commit 69ad202, RTL of commit 3956aee, 8 threads. Timing is at SS with the ``func``
constraints, 5% derates and the specification's uncertainties, ideal clocks and placement parasitics.

Two attempts at the timing-driven global placement stalled in the placer's first repair_design. The first was
stopped after 45 minutes. A stack sample showed it building a Steiner tree and reducing parasitics for one net,
``scan_en``, with 15,465 pins; every resized scan cell made the timer recompute that net. On the CI's placement,
repair_design took 105 s once ``scan_en`` was split into 484 leaf and 21 trunk buffers (flow/scan_enable_tree.tcl),
against more than 40 minutes without. With the tree in the netlist, the timing-driven placement still spent over
ten minutes in its first repair, so this run places without timing (``GPL_TIMING_DRIVEN = 0``): 548 s of global
placement, then the chains, repair_design and detailed placement in seven minutes.

Figures (``make place-report``)::

    msch placed (func): 3_place.odb
    core 238.68 x 149.04 um, 35573 um2
    cells 103755, 14066.8 um2; taps 118.6 um2; macros 5149.8 um2
    utilization 54.4% (cells, taps, macros over the core)
    SLVT 15.0% of cells
    mclk  setup worst slack -242.9 ps
    fclk  setup worst slack -345.7 ps
    rclk  setup worst slack 4095.2 ps
    tns max -278271.66

    msch placed (shift): 3_place.odb
    tclk  setup worst slack 3964.3 ps

    scan_stitch: 15446 scan cells (6226 mclk, 8819 fclk, 401 rclk) on 16 chains, 2 lockup latches
    check_floorplan: 0 failed (16 checks, chains included)

Worst paths (``flow/report_paths.tcl``)::

    mclk: u_picker.issue[41] -> be_cmd_row[16] (440 ps outside): 878.9 arrival, 636.0 required, -242.9
    fclk: u_fclk_reset_sync.u_stage2 -> dec_wr_ready (560 ps outside): 1000.7 arrival, 655.0 required, -345.7
    P2 loop: gen_port[3].u_queue.candidate[52] -> u_picker.issue[17]: -88.7
    tracker clock-gate enable: u_bank_tracker.bank_fresh[7] -> u_bank_tracker.u_clock_gate.u_icg: -44.5

Failing endpoints by group, worst first (1,850 in all)::

    gpu_rd_data, dsp_rd_data, dec_rd_data, cpu_rd_data     4 x 256   down to -334.2
    gen_port[*].u_queue.entry / candidate                  474       down to -195.4
    be_wr_data                                              36       down to -205.4
    be_cmd_row, be_cmd_id                                   23       down to -242.9
    valid and ready outputs of the four ports               16       down to -345.7

Every port output of the fabric side is gated with the fclk reset synchronizer's output, which also drives the
synchronous reset of every fclk flop; the gate's input therefore sits eight buffers deep in that net. The back end
gates its command outputs with the mclk reset in the same way. place-03 met both clocks with the timing-driven
placement, which kept these nets short; without it the reset net decides every port output. The RTL is changed for
the next run so that only valid and ready outputs are gated, each by a reset synchronizer of its own.

Compared with place-03:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Cells
     - mclk / fclk (ps)
     - TNS (ps)
   * - place-03
     - timing-driven, no scan chains, gates placed freely
     - 97,793
     - +61.4 / +7.4
     - 0
   * - place-04
     - untimed, chains, gates at the centre
     - 103,755
     - -242.9 / -345.7
     - -278,272

Not done here: hold is not judged with ideal clocks; the global route of this placement follows in cts-01.
