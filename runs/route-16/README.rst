=========================================================================
route-16: the repaired RTL from a clean checkout (in progress)
=========================================================================

The RTL after release 1.0 has four repairs and one change of the queue's pick, each with its bench case: the back
end keeps ``t_wdata`` for the WRs that wait for data, the ``mclk``-reset recovery waits the largest timing field, the
``fclk`` reset request is held until the ``mclk`` side answers, the ports open only on current register copies, and
a port offers its own bursts in arrival order. Route-16 lays it out with the flow of release 1.0 from an empty build
folder: a clean clone of 9449ee2 under /var/cache, ``make signoff NUM_CORES=8`` with an empty HOME and only PATH,
FLOW_HOME and PYTHON_EXE set, each stage at its fixed thread count.

Synthesis and the outline
=========================

The first start, at 4af47a1, stopped in the floorplan::

    [INFO FLW-0902] floorplan: cells 13221.5 um2, macros 5149.8 um2, core 235.440 x 147.420 um, utilization 52.9%
    [INFO FLW-0904] floorplan: 52% utilization needs a core of 237.600 x 148.500 um
    [ERROR FLW-0908] floorplan: the netlist needs 237.600 x 148.500 um, over the frozen core of 235.440 x 147.420 um

The die is at the locked limit (36,381.2 of 36,400 um2), so the outline cannot grow. The synthesized netlist was
measured by cell area from the kit's LEF sizes, before scan, in separate work folders with the flow of 800d748:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cell area before scan (um2)
   * - 800d748 (release 1.0's RTL)
     - 11,720.5
   * - with the queue change alone
     - 12,017.2
   * - with the back-end and picker repairs alone
     - 12,014.8
   * - with the reset and register-copy repairs alone
     - 11,918.3
   * - all of them (4af47a1)
     - 12,034.9
   * - all of them, mapper's area script (``ABC_AREA=1``)
     - 11,468.4

The repairs add a few dozen registers (15,428 scan flops against 15,393) and little logic; the growth is the
mapper's response to any change, since each change alone gives most of it. Both netlists of 4af47a1 were placed with
the flow of release 1.0 and judged at placement (ideal clocks, ``func``, SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Start utilization
     - mclk setup WNS (ps)
     - fclk setup WNS (ps)
     - TNS (ns)
   * - 800d748, speed mapping (release 1.0's placement)
     - 52.0%
     - -93.1
     - -1.6
     - -10.76
   * - 4af47a1, speed mapping
     - 52.9%
     - +7.8
     - +11.9
     - 0
   * - 4af47a1, area mapping
     - 51.3%
     - -102.8
     - +9.8
     - -5.08

The queue's narrower pick shortens the P1 half of the P2 loop, which is the path that missed at placement in every
run since place-04. The flow keeps the speed mapping, so the starting utilization is 52.9%, within the 2 points
that the floorplan check and the targets script allow, and the floorplan now stops only beyond 54% (9449ee2).

Placement
=========

From 06:02 UTC at 9449ee2 (synthesis kept, its inputs unchanged). The placement is byte for byte the trial's above::

    cells 97692, 13375.1 um2; taps 82.9 um2; macros 5149.8 um2
    utilization 53.6% (cells, taps, macros over the core)
    SLVT 10.9% of cells
    mclk  setup worst slack 7.8 ps
    fclk  setup worst slack 11.9 ps
    tclk  setup worst slack 4242.3 ps

``placement.png`` is the placed database: the reorder buffers' register files in the row below the north ports,
the write buffer's at the south edge, and the clock cluster at the centre.

State at the record
===================

The clock tree is being built. The stages after it are still to come: the tree's repair, the global route and its
repair, the detailed route, the ECO, the finish and the whole sign-off run. No sign-off figure comes from this run
yet; the figures of release 1.0 (route-14) are of the RTL before the repairs.
