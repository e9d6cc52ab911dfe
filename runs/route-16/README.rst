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

Sign-off checks on the placed netlist
=====================================

``signoff run --only`` on ``3_place.odb`` and the synthesized netlist (``-D stage=3_place``): ``size``, ``structure``,
``equiv`` and ``rtl`` (6 of 6 each, compared with ``scan_en`` low), ``gatesim`` (24 of 24) and ``crossings`` passed.
``crossings`` first failed on an entry name that matched nothing, ``gen_port*.u_cmd_fifo.read_binary[3]``: the new
netlist keeps the read pointer's top bit in its Gray register alone, so the entry was taken out (f1ad314), and it
then passed 9 of 9.

Clock tree and global route
===========================

The tree (4 threads, to 06:25) balanced 919 branches at a target of 454.1 ps in its third pass, as release 1.0's did
(tclk through the muxes 459.3 to 490.6 ps). Its repair (to 06:36) met setup with the placement estimate (-166.3 ps
before it, against -322.6 ps on release 1.0's tree) and left hold at -0.15 ps with 5,279 hold buffers (6,548 on
release 1.0's).

The global route (10 threads, to 06:45) has no overflow, 38.71% usage (release 1.0's 37.60%). Its repair ran to
07:15:

.. list-table::
   :header-rows: 1

   * - Global route, SS, router parasitics
     - Before the repair
     - After the repair
     - release 1.0 (route-10) after the repair
   * - Setup WNS
     - -290.6 ps
     - -46.6 ps
     - -11.0 ps
   * - Setup TNS
     - -88.9 ns
     - -209.7 ps
     - -15.3 ps
   * - Hold WNS
     - -100.7 ps
     - -4.6 ps
     - +6.7 ps

The setup repair ended at -46.5 ps after 963 resizes (814 Vt swaps), 43 buffers and 2 clones. The hold repair
stopped at its bound of 2% of the instances (2,185 buffers), and the chains took the rest to -4.6 ps on four of the
picker's ``issue`` registers, whose setup slack (3.9 to 28 ps) left no room for a chain. The endpoints still short,
by start and end::

    3 endpoints, worst   -46.6 ps: u_bank_tracker.bank_open[*] -> gen_port[*].u_queue.candidate[*]
    1 endpoints, worst   -34.7 ps: be_rd_valid -> u_backend.u_gate.u_icg/ENA
    4 endpoints, worst   -23.5 ps: gen_port[*].u_queue.candidate[*] -> u_picker.issue[*]
    4 endpoints, worst    -4.8 ps: u_picker.issue[*] -> gen_port[*].u_queue.candidate[*]
    1 endpoints, worst    -2.4 ps: gen_port[*].u_queue.entry[*] -> gen_port[*].u_queue.candidate[*]

The worst path (``grt-worst-path.txt``) is the P2 loop from the tracker's ``bank_open[0]`` to queue 3's candidate. Its
logic takes 834 ps, and the tree works against it: the tracker's register sees the clock at 513.4 ps and queue 3's
candidate at 380.5 ps. The placement estimate had shown +7.8 ps because it reads these wires short, the gap that
runs/route-12/estimate-gap.txt measured on release 1.0. The detailed route started with these 46.6 ps open and
the ECO stage after it to close them on the extracted parasitics, as on release 1.0 (-45.12 ps before its ECO).

Detailed route and the ECO
==========================

The detailed route (12 threads, 07:15 to about 08:05) ended without violations after ten passes (37,369, 9,299,
5,663, 292, 50, 15, 7, 2, 2, 0) in 50 min 23 s at a peak of 38.2 GB; release 1.0's took 1 h 35 min over eight passes
from 33,413. ``routed.png`` is the routed and filled database.

The ECO (12 threads, from about 08:05) timed the routed database on its extraction at SS: setup -71.96 ps (TNS
-2.16 ns, 419 endpoints), hold -30.23 ps (739 endpoints); release 1.0's routed database read -45.12 ps. Each round
repairs against the extraction, routes the changed nets again and extracts:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (cells)
     - Nets routed again
     - Detailed route passes
     - Extracted after the round: setup WNS, TNS, hold WNS (SS)
   * - 1 (to 08:34)
     - 146 resized (100 Vt swaps), 1 buffer, 1 clone; 815 hold buffers
     - 1,888 on changed cells, 1,911 in all
     - 5,143, 310, 195, 12, 5, 5, 0
     - -41.25 ps, -579.4 ps, +4.67 ps
   * - 2 (to 09:02)
     - 22 resized, 1 buffer, 1 clone; 7 hold buffers
     - 85, 217
     - clean
     - -22.86 ps, -241.4 ps, +4.98 ps
   * - 3 (to 09:37)
     - 18 resized, 8 buffers, 2 clones; 1 hold buffer
     - 74, 94
     - clean
     - -4.20 ps, -24.9 ps, +5.01 ps

The first attempt at round 3 crashed in the setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _146338_/Y
    [WARNING EST-0026] Missing route to pin _146338_/Y in net _086079_.
    ...
    Signal 11 received

with about 120 frames of one recursive walk, the failure that OpenROAD pull request 10904 describes for the
resizer's net tree stitching, reached from the buffer-removal move. Rounds 1 and 2 had removed no buffer, so the
setup repair now skips buffer removal (1578896) and the ECO resumed from round 2's database with
``MSCH_ECO_FROM=2``. The same warning came again and the round completed.

Round 4 then stopped in its slew repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13265/Y' and net 'net13264' at grid
    (101175, 59565): found route to 13 pins, expected 14

In ``5_4_eco_round3.odb`` the net has its driver, 14 loads and 16 guides. One load, ``_167618_/B``, is by its name
one of the cells that round 3 added, so the guide tree that the ECO takes from the database (``grt::have_routes``)
does not reach a pin that the round connected. This is not yet traced or mended.

State at the record
===================

The run stopped at 09:41 in round 4 with setup 4.20 ps short on the extraction of round 3 (TNS -24.9 ps) and hold
met (+5.01 ps). Its databases to round 3 are kept in the clone's build folder under /var/cache (``msch-run16``), so
once the ECO is mended, ``MSCH_ECO_FROM=3 make signoff`` there resumes after round 3. The finish, the whole
sign-off run and the project's target scripts have not run on the repaired design, and no sign-off figure comes
from this run. The figures of release 1.0 (route-14) are of the RTL before the repairs.
