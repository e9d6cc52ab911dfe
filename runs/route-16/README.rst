===============================================
route-16: the repaired RTL from a clean checkout
===============================================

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

Round 4, run in the same OpenROAD session as round 3, stopped in its slew repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13265/Y' and net 'net13264' at grid
    (101175, 59565): found route to 13 pins, expected 14

The net is the same in the databases of rounds 2 and 3: driver, 14 loads, 16 guides and the same access points
(read from ``5_4_eco_round2.odb`` and ``5_4_eco_round3.odb``). No round changed it; an earlier note of this record
that took ``_167618_/B`` for a cell of round 3 was wrong. The same round 4, started in a new process from
``5_4_eco_round3.odb`` with the same script up to its slew repair, ran that repair without the error at 4 and at
12 threads, and did not even visit ``net13264``: found 4 slew violations. The error therefore comes from the
state that the global router and the resizer keep through a session of several rounds, which was not traced
further. 812f75c runs each round in an OpenROAD process of its own, from the last round's saved database
(flow/flow.mk starts the processes in turn; each writes its round's extraction for the next).

With that, ``MSCH_ECO_FROM=3 make signoff`` resumed in the clone (10:50 UTC):

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (cells)
     - Nets routed again
     - Extracted after the round: setup WNS, TNS, hold WNS (SS)
   * - 4
     - 4 slew violations; 19 setup endpoints: 4 buffers, 4 pin swaps; no hold buffer
     - 19 on changed cells, 27 in all
     - met (the ECO prints 0.00 for a positive WNS), 0, +5.01 ps

The next process found setup, hold and the clock slew at TT met (51.98 ps at worst over 15,469 register clock
pins, against the ECO's bound of 55 ps) and wrote the fill stage's database. The finish and the whole sign-off run
followed (``scripts/signoff_all.sh``, 8 jobs).

First sign-off, at 812f75c
==========================

``SIGNOFF FAIL msch (not signed off): 26 passed; failed: clocks``. Every other check passed, among them slack (39
of 39: setup +10.9 ps and hold +0.7 ps at worst), drc, lvs, routing, electrical, gatesim (24 of 24), bench (17 of
17), crossings, equiv, rtl, mutants, ir and power. ``clocks`` failed its port skew for mclk at every corner::

    fail port_skew/func/SS/mclk: 0.066031 ns (at most 0.05555), u_backend.rob_write_data[34]$_DFFE_PP_/CLK at 0.4942,
         mean 0.4281; 22 of 599 port registers over

The project's scripts: scan flush 16 of 16 chains, reset simulation passed, idle power 14.15% (limit 15%); the
targets script missed the mclk and tclk skew, 100.14 ps against 80 (release 1.0: 54.49 and 58.82), with the latest
mclk sink ``u_backend.rob_write_data[34]`` at 528.3 ps, besides the clock insertion rows that stay pending.

All 22 registers hang on ``clkbuf_leaf_36_u_backend.gated_clk`` at (184.1, 14.4) um. The tree fed that leaf
directly from ``clkbuf_2_0__f_u_backend.gated_clk`` at (76.8, 20.9) um, a wire of 114 um, while the leaves beside
it (``clkbuf_leaf_37`` 2.7 um away, ``_38``, ``_39``) hang on balance buffers next to them below
``clkbuf_2_2__f`` and ``clkbuf_2_3__f``, at the same depth below the back end's clock gate. Of the input wires of all
clock buffers in the final database (driver to buffer, centre to centre), leaf_36's is the longest but one (the root ``clkbuf_0_rclk_int``'s, 138 um); the next
leaves are 93 um and below, and their registers pass. 5a5fc82 moves leaf_36's input onto the net that feeds
``clkbuf_leaf_37`` (``clkbalance_net_4218621``), as a listed move that the ECO makes once and checks (same root and
depth, neighbour within 10 um; a pair 10 um apart or more stops the stage, seen once on a pair with
``clkbuf_leaf_14``), and allows a sixth round for what the move costs.

``MSCH_ECO_FROM=4 make signoff`` resumed after round 4 at 5a5fc82 (14:21 UTC); the stamps set the fill stage's
database and everything after it aside, since the ECO's script had changed, and kept the rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (cells)
     - Nets routed again
     - Detailed route passes
     - Extracted after the round: setup WNS, hold WNS (SS)
   * - 5 (to 14:49)
     - the leaf move; 4 slew violations; 29 endpoints inside the repair's 20 ps margin: 5 resized (4 Vt swaps),
       2 pin swaps; no hold buffer
     - 7 on changed cells and the two clock nets, 11 in all
     - 104, 4, 1, 0
     - met, +3.60 ps (under the ECO's 5 ps margin)
   * - 6 (to 15:20)
     - 10 endpoints inside the margin: 1 resized, 4 pin swaps; 1 hold buffer
     - 4, 12
     - 108, 4, 1, 0
     - met, +5.01 ps

The seventh process found setup, hold and the clock slew at TT met (51.96 ps at worst) and wrote the fill stage's
database; the finish and the whole sign-off run followed.

``targets-812f75c.csv`` is the targets script's record of the first sign-off's final database (before the leaf
move).

Second sign-off, at 5a5fc82
===========================

The finish ran from 15:21 and ``scripts/signoff_all.sh`` from about 15:36 to 16:30 UTC (8 jobs; a CI run of
5c2c695 shared the machine for 12 minutes of it)::

    SIGNOFF PASS msch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in every mode and corner (``timing-summary.txt``, ``worst-paths.txt``): func SS setup
+6.0 ps (mclk, ``be_rd_valid`` to ``u_backend.rob_write_data[36]``, a port path of the moved leaf, whose registers
now take the clock earlier) and +15.1 ps (fclk); hold +1.5 ps at shift FF on a tester port path
(``dec_wr_data[73]``) and +5.2 ps at func FF. The port registers' clock spread for mclk is 36.6 ps against 55.6
(66.0 before the move). Scan flush passed on 16 of 16 chains, the reset simulation passed, and idle power is
14.17% (limit 15%).

The targets script (``targets.csv``) misses clock skew in mclk and tclk, 90.42 ps against 80, besides clock
insertion in every domain (mclk 518.59, fclk 504.45, rclk 476.42, tclk 556.08 ps). With leaf_36 moved, the latest
mclk sinks are the sixteen registers ``u_regs.mclk_config[17]`` to ``[32]`` at 518.2 to 518.6 ps, below
``clkcluster_3`` at (180.8, 37.1) um; the earliest sink is ``gen_port[2].u_rob.row_data[116]`` at 428.2 ps. The tree
hangs that cluster's balance chain (``clkbalance_53619116``) on ``clkbuf_1_1_0_u_regs.mclk_config_clock`` at
(58.5, 36.3) um, a wire of 122.5 um; the rest of the register block's gated branch arrives at 505.7 to 506.5 ps
(arrivals read per sink from the same timing as the targets script's, in a scratch copy that prints them). The only
other buffer of that depth, ``clkbuf_1_0_0``, stands beside it at (58.5, 35.8) um, so the listed leaf move has no
neighbour of that depth to take; a move of this chain is not made, and both skew rows stand in
``signoff/pending`` with these figures. Release 1.0 (route-14) had mclk 54.49 and tclk 58.82 ps.

``hold-summary.txt``: 10,493 hold buffers (5.18% of the standard-cell area), 824 of them from the ECO; it names
commit 5c2c695-dirty because the clone's ``runs/signoff.csv`` had been rewritten by the sign-off run, and the
database is 5a5fc82's. ``layout.png`` is the final database. No ``signoff run --release`` was made.
