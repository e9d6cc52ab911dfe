====================================
Ootype-MSCH targets outside sign-off
====================================

Sign-off judges timing, layout and the bench, but four of the specification's physical targets are measured by the
project itself: the outline and utilization, the area of hold buffers, the SLVT share and the clock skew and
insertion delay of each domain. ``scripts/targets.py`` measures them on one database in OpenROAD (three threads),
judges each figure against its limit and appends a row to a run record. ``make targets`` runs all four on the final
database and its SPEF, and ``make targets-self-test`` shows each of them failing on its bad case in ``tests/cases``.

.. code-block:: sh

   make targets RECORD=runs/route-01/targets.csv
   make targets ODB=build/flow/results/asap7/msch/base/4_cts.odb SPEF= RECORD=build/targets/cts.csv

An empty ``SPEF`` takes the placement estimate of the flow (platform wire RC, clock wires on M5), for a database
before routing. A record row holds the key, the figure, its unit, the limit, the verdict (``pass``, ``miss``,
``recorded`` for a figure without a limit, or ``error``), the database and the commit of the scripts. A target exits
with 1 on a miss and with 2 when it could not read its database, SPEF, constraints or a figure, and it then writes
an ``error`` row. A miss goes into ``signoff/pending`` under its key.

Limits
======

.. list-table::
   :header-rows: 1

   * - key
     - limit
     - measured on
   * - ``core_width_um``, ``core_height_um``
     - recorded
     - the database
   * - ``core_aspect``
     - 1.6, within 0.02, width over height
     - the database
   * - ``start_utilization_pct``
     - 52%, within 2 points
     - the floorplan database (``2_1_floorplan.odb``)
   * - ``goal_<figure>``
     - any outline goal of the locked limits
     - the database
   * - ``hold_buffer_area_pct``
     - at most 10% of the standard-cell area
     - the database
   * - ``slvt_cells_pct``
     - at most 32% of the logic cells
     - the database
   * - ``clock_skew_<clock>_ps``
     - at most 80 ps
     - the database and its SPEF, SS
   * - ``clock_insertion_<clock>_ps``
     - at most 350 ps
     - the database and its SPEF, SS

Outline and utilization
=======================

The outline was frozen at RTL freeze, at 52% starting utilization of the frozen netlist: a core of 235.44 x 147.42
um and a die of 239.76 x 151.74 um. The locked limits hold it as two goals, ``die_area_um2`` of at most 36,400 um2
and ``core_aspect`` (``core_width_um / core_height_um``) from 1.58 to 1.62. Each goal gets a row of its own,
measured the way sign-off defines the figure, and a goal given as arithmetic on figures is computed from them. The
plan's own rules are checked beside them: a width 1.6 times the height, long edges north and south, and 52% of the
core filled by the scan netlist and the macros at the floorplan. The width and height are recorded. The floorplan
check in CI holds the same two rules with the same tolerances, and the floorplan stage stops when the netlist would
fill the frozen core beyond 52% plus that tolerance of 2 points.

Hold buffers
============

``repair_timing -hold`` names every buffer it inserts ``hold<N>``, whatever cell it picks. We count the instances
with exactly that name, and any delay cell (``HB1xp67`` to ``HB4xp67``) under any name, since the flow's don't-use
list keeps them out of synthesis and repair and only a hold fix places them. Note that the resizer's own message
(RSZ-0032) counts repairs, and in a trial repair it reported fewer buffers than it had added, so it is no check on
this figure. Their
area is compared with the area of all standard cells, including the hold buffers and the clock tree but without
macros and without fill, decap and tap cells.

SLVT share
==========

The share counts logic cells: every standard cell but the physical-only ones (LEF classes CORE SPACER and CORE
WELLTAP, that is fill, decap and taps). Clock-tree buffers, which are SLVT, repair buffers and tie cells count. The
Vt is read from the cell name (``_L``, ``_R``, ``_SL``), and a cell without one stops the script. The share by area
is recorded beside it.

Clock skew and insertion
========================

Each mode is timed in its own session at SS, with the mode's constraints read after ``clock_tree_built`` is set,
all clocks propagated and the 5% derates of the constraints. In ``func`` we measure ``mclk``, ``fclk`` and
``rclk``, in ``shift`` ``tclk`` over all three trees. The sinks of a domain are the clock pins of its registers and
latches and the clock pins of the register files; clock gates pass the clock on and are no sinks. The latency of a
sink is the late arrival of its active edge, less the time of the clock edge at the port that causes it. Insertion
is the largest latency of the domain, and skew is the largest less the smallest.

The register files are clocked on the falling edge, through an inverter in each wrapper. Their clock pins act on
the rising edge, which comes from the falling edge of the clock, so their latency counts from that falling edge and
includes the inverter. They take part in skew and insertion like any flop. The lockup latches count the same way.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in ``shift`` the gated trees would
look unclocked. The script lifts the case analysis on ``scan_en`` after reading the constraints, which changes no
clock arrival. A sink that no clock reaches, a sink reached by two clocks, a clock driver without parasitics in the
SPEF or a clock other than the mode's stops the script.
