===================================================================================
route-15: make signoff from a clean checkout (stopped in the ECO's fourth round)
===================================================================================

A clean clone of 06f04e3 in a folder of its own, with an empty build folder under /var/cache, ran ``make signoff
NUM_CORES=8`` with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set, from 15:28 UTC. Since 06f04e3 each
flow stage runs at the thread count that built route-14's database (``FLOW_CORES_*`` in flow/flow.mk: 6 to
placement, 4 for the tree and its repair, 10 for the global route and its repair, 12 for the detailed route and the
ECO, 8 for the finish). The first start, at a7513ae, ran every stage at 12 threads; it was stopped in placement
once the thread counts in flow10's logs (ORD-0030: 6, 4 and 12) showed that it would not repeat route-14.

Each stage against route-14's
=============================

The SHA-1 of each stage's database against the same file of build/flow10 (route-11 to route-14):

.. list-table::
   :header-rows: 1

   * - Stage and threads
     - Time (UTC) and databases
     - Same as flow10
   * - synthesis, 6 threads
     - 15:28 to 15:34: ``1_synth.odb`` (and ``1_2_yosys.v`` byte for byte)
     - yes
   * - floorplan, 6
     - to 15:36: ``2_1`` to ``2_4``, ``2_floorplan.odb``
     - yes
   * - placement, 6
     - to 15:57: ``3_1`` to ``3_5``, ``3_place.odb``
     - yes
   * - tree, 4, and its repair, 4
     - to 16:15, to 16:30: ``4_1_cts_tree.odb``, ``4_1_cts.odb``, ``4_cts.odb``
     - yes
   * - global route, 10, and its repair, 10
     - to 16:46, to 17:48: ``5_1_grt_route.odb``, ``5_1_grt.odb``
     - yes
   * - detailed route and fill cells, 12
     - to 19:25 (detailed route 1 h 35 min, peak 37.4 GB; 33,413 violations after the first pass, 0 after the eighth, as route-11's): ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route.odb``
     - yes

So the stages up to the routed database repeat route-11's, from which route-12 to route-14 went on, byte for byte:
at a fixed thread count the flow repeats exactly, and the routed design of release 1.0 comes back from committed
files. The rebuild to the routed database took 3 h 56 min.

The ECO stage
=============

``make eco`` (12 threads) began at 19:25 on the routed database, as route-13's did, with the flow of
06f04e3, whose ECO files are those of 8a32300 (route-14).

Round 1 routed 1,152 nets on changed cells and 1,188 nets again, with detailed-route passes of 4,835, 424, 193, 4
and 0 violations, as route-13's round 1. It ended at about 20:27 (1 h 2 min with the first extraction), and
``5_4_eco_round1.odb`` is byte for byte route-13's. Its extraction (``5_4_eco_round1.spef``) differs from
route-13's only in the ``*DATE`` line; so does the extraction before the round. The flow's view before round 2 reads
setup WNS -7.61 ps, as route-13's did, and round 2 routes 135 and 367 nets again, as there.
Round 2 ended at about 21:28, and ``5_4_eco_round2.odb`` is byte for byte route-13's as well. Round 3 routed 51
and 105 nets again and ended at about 22:15; ``5_4_eco_round3.odb`` is byte for byte route-13's, the database from
which route-14 resumed. The clock step then timed it at TT in the same session: 80.95 ps at worst over 15,434 pins,
3 over 55 ps, and it moves the same three pins to the same leaves as route-14's round 4 (FLW-0918).

State at the record
===================

At 22:20 UTC the run was in round 4 of the ECO. Still to come: round 4 with the clock step (route-14: 52 min), ORFS's finish (about 12 min) and the whole sign-off run with the project's
scripts (route-14: 1 h 33 min), so about 2 h 40 min in all. The session may end before that; any stop ends the run.
Its clone and build folder stay under /var/cache (``msch-clean``), and a later ``make signoff`` in that clone keeps
every stage whose inputs are unchanged, by their content. If the ECO is cut off, ``MSCH_ECO_FROM=N make signoff``
resumes after the last saved round N, as route-14 resumed after route-13's round 3.

The session ended during round 4, which stopped the run, and the build folder under /var/cache did not survive
to the next session. Route-15 therefore ends in the ECO's fourth round. It showed that a clean checkout at fixed
thread counts repeats route-14's stages byte for byte up to the third ECO round, which is the database from which
route-14 resumed. The finish and the whole sign-off run from a clean checkout were not run. No sign-off figure
comes from this run; the figures of release 1.0 stay those of route-14.
