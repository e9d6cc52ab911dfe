=============================
Ootype-MSCH integration notes
=============================

``msch`` is one flat hard block, the scheduler front end of one LPDDR5X channel. The chip places one instance per
channel, with the initiator ports on its north edge facing the fabric, the back-end port on its south edge facing
the controller's timing engine, and the register port and the test pins on its west edge. Bumps feed it straight
onto its top straps. Its ports, protocols and registers are specified in *Ootype-MSCH ports and registers*, and its
design in *Ootype-MSCH specification*.

The figures below come from run route-17 (flow of commit b204a58) and the whole sign-off run on its final database,
except where a section names another run. The block is not signed off, and what is still open is listed at the end.

Outline and orientation
=======================

The die is 239.76 x 151.74 um (36,381 um2) and the core lies 2.16 um inside each edge. The long edges face north
and south. The block is built for R0. A mirrored placement (MX, MY or R180) keeps every layer legal but moves the
interfaces to other sides. A placement turned by 90 degrees is not possible, because the north and south pins are
on the vertical layers M5 and M7, the west pins on the horizontal layers M4 and M6, and the supply straps would
cross the chip's own.

Signals use M1 to M7 inside the block, and the LEF abstract obstructs M1 to M7 over the whole die except a 1.95 um
strip along the east edge, which holds no shape. M8 and M9 hold nothing but the supply straps, which are pins, so the
abstract leaves the space between them free.

The GDS holds the standard cells with filler and decap cells in every free site, and all routing. The 21 register
files (16 ``fakeregfile_64x64`` and 5 ``fakeregfile_128x64``) are empty cells, because the kit ships only their
abstracts, so the chip's stream-out must allow these empty cells as the block's own does. The kit's flow adds no metal density fill, which
is left to the chip.

Pins
====

The pin order is kept in ``flow/pin_order.csv``, one row per port with its edge, its order along the edge, its
layer and its offset from the die's lower-left corner. The flow places the pins from that file. Each pin is 0.192 um
deep from the die edge and as wide as its layer's minimum width.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Contents, west to east or south to north
   * - north
     - 2,626
     - M5 and M7, alternating
     - ``dec_``, ``dsp_``, ``gpu_`` and ``cpu_`` ports, each in its own quarter; ``fclk`` (M7) and ``fclk_rst_n`` (M5)
       at the centre, 119.6 and 120.2 um from the west edge
   * - south
     - 595
     - M5 and M7, alternating
     - ``be_cmd_*``, ``be_wr_*`` and ``mclk_rst_n`` west of the write-buffer row; ``mclk`` (M7) and ``tclk`` (M5)
       at the centre; ``be_rd_*`` east of the row
   * - west
     - 119
     - M4 and M6, alternating
     - scan outputs, scan inputs, ``scan_en``, ``test_mode``, ``rclk`` (M6, 51.9 um from the south edge),
       ``rclk_rst_n``, then the register port up to 92.8 um
   * - east
     - none
     -
     -

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Relation
   * - ``mclk``
     - DRAM clock, 900 MHz at most
     - 1.111 ns
     - asynchronous to ``fclk`` and ``rclk``
   * - ``fclk``
     - fabric clock, 800 MHz
     - 1.25 ns
     - asynchronous to ``mclk`` and ``rclk``
   * - ``rclk``
     - register clock, 100 MHz
     - 10 ns
     - asynchronous to both
   * - ``tclk``
     - tester clock, 100 MHz
     - 10 ns
     - scan shift only

Every crossing inside the block passes a synchronizer, a Gray pointer or the register-copy handshake, so the chip
need not relate the three functional clocks. Each functional clock runs to its clock mux and root clock gates at
the core centre, where ``test_mode`` selects ``tclk`` in its place, and its tree is built from there.

The port budgets count from the mean clock arrival at the block's registers, not from the clock port. The chip's
tree must therefore reach the block's clock port earlier than its own registers on the same interface, by the mean
arrival below. The Liberty models carry the spread of the block's sinks as clock-tree arcs, which a clock-tree
tool can balance against.

.. list-table:: Clock arrival inside the block, extracted, route-17 (ps)
   :header-rows: 1

   * - Clock
     - Mean arrival at the port registers SS / TT / FF
     - Latest sink at SS
     - Skew at SS
   * - ``mclk``
     - 413.7 / 316.0 / 263.9
     - 476.9
     - 62.9
   * - ``fclk``
     - 418.7 / 319.3 / 264.0
     - 469.0
     - 42.5
   * - ``rclk``
     - 402.6 / 310.5 / 259.4
     - 435.1
     - 6.1
   * - ``tclk`` (shift)
     - 456.0 / 346.7 / 288.0
     - 517.8
     - 62.9

The mean arrivals are those of the timing summary (``runs/route-17/timing-summary.txt``), the latest sink and the
skew those of ``make targets`` over all sinks, ``tclk`` over the three trees. The specification allows 350 ps of
insertion and 80 ps of skew per domain, and the plan budgets 340 ps. route-17's trees meet the skew and miss the
insertion in every domain (see `Open items`_), so the chip's tree must reach the block's functional clock ports
403 to 419 ps (SS) ahead of its own registers on the same interface, and its balancing must be taken from the final
views.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - initiator ports
     - ``dec_*``, ``dsp_*``, ``gpu_*``, ``cpu_*``
     - ``fclk``
     - 560 / 30
     - 560 / 0
   * - back end
     - ``be_*``
     - ``mclk``
     - 440 / 25
     - 440 / 0
   * - register port
     - ``reg_*``
     - ``rclk``
     - 5,000 / 0
     - 5,000 / 0
   * - scan outputs, functional mode
     - ``scan_out*``
     - ``rclk``
     -
     - 5,000 / 0
   * - every port in shift
     - all but clocks, resets, ``test_mode`` and ``scan_en``
     - ``tclk``
     - 5,000 / 0
     - 5,000 / 0

The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output, with 35 ps of setup
uncertainty (300 ps on ``rclk``) and 10 ps of hold uncertainty. Every output comes from a register, and no output
depends combinationally on an input. The resets are bounded inside by one ``mclk`` period and have no hold check.

In route-17 every port met its budget at every corner. The outputs kept at least 96.0 ps of setup (``mclk`` at SS)
and 47.1 ps of hold (shift at FF), and the endpoints behind inputs at least 10.4 ps of setup (``fclk`` at SS) and
20.3 ps of hold (shift at FF). The port registers spread at most 31.5 ps (``mclk``), 23.1 ps (``fclk``) and 3.7 ps
(``rclk``) from their mean arrival at SS, against 55.6, 62.5 and 500 ps allowed. The file
``runs/route-17/timing-summary.txt`` has every figure per mode, corner and clock.

Resets
======

``mclk_rst_n``, ``fclk_rst_n`` and ``rclk_rst_n`` are active low, one per domain. Each asserts asynchronously and
is released by a two-flop synchronizer in every domain it reaches, so any pulse width will do, but each domain's
clock must run for its release to take effect. After power-on all three resets must be asserted together at least
once. They can then be released in any order, since the initiator ports raise ``P_cmd_ready`` only after both data
domains hold a register copy and the ``mclk`` side has precharged every bank. A request presented earlier simply
waits.

Afterwards each reset may be asserted alone, at any time and with traffic running. An ``mclk`` reset answers every
outstanding request with its error bit, an ``fclk`` reset drops the initiator ports' state while the back end
finishes what it has issued, and an ``rclk`` reset returns the registers to their defaults and copies them into both
data domains. The resets must be held high while ``scan_en`` is high.

Registers to load before traffic
================================

The defaults are LPDDR5X-7200 values in ``mclk`` cycles at 900 MHz, so with such a part no register write is
needed before traffic. Otherwise the boot code writes the registers below, then waits until ``STATUS.copy_pending``
reads 0, which happens within 10 ``rclk`` cycles of the last ``reg_ack`` at the rated clocks (8 ``rclk`` cycles plus
9 cycles of the slower of ``mclk`` and ``fclk``).

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Defaults
     - Load before traffic when
   * - 0x010
     - TIMING_ACT
     - ``t_rcd`` 17, ``t_rp`` 17, ``t_ras`` 38, ``t_rrd`` 5
     - the part or the ``mclk`` frequency differs
   * - 0x014
     - TIMING_COL
     - ``t_ccd`` 2, ``t_rtp`` 8, ``t_wrp`` 43, ``t_faw`` 18
     - the part or the ``mclk`` frequency differs
   * - 0x018
     - TIMING_TURN
     - ``t_rtw`` 12, ``t_wtr`` 23, ``t_wdata`` 10, ``t_rpab`` 19
     - the controller's write latency differs (``t_wdata`` 4 to 31)
   * - 0x01C
     - TIMING_REF
     - ``t_rfcab`` 252, ``t_rfcpb`` 126
     - the part differs
   * - 0x020
     - REFRESH
     - ``t_refi`` 3510, ``per_bank`` 0, ``enable`` 1
     - per-bank refresh is wanted: set ``t_refi`` to one sixteenth of the all-bank interval
   * - 0x030
     - QOS
     - no class forced
     - a port's class is to be forced
   * - 0x034
     - STARVE
     - dec 16, dsp 8, gpu 32, cpu 16 (units of 16 ``mclk`` cycles)
     - the chip's QoS plan differs
   * - 0x038
     - PAGE
     - ``close_page`` 0
     - closed-page policy is wanted

Every timing value must be at least 2.

Supply
======

The block has one supply, ``VDD`` with ``VSS``, at 0.63 V in the SS corner. Its grid ends in a mesh of 1.6 um
straps, horizontal on M8 and vertical on M9, each net's straps 8 um apart and the two nets 4 um apart. The LEF
abstract has pins on all of them: 29 ``VDD`` and 30 ``VSS`` straps on M9, 18 and 19 on M8. pdngen makes pins of the
M9 straps only, so ``scripts/handoff/abstract.tcl`` adds each M8 strap of a net to that net's pin before it writes
the abstract.

The IR budget assumes a flip-chip array over the block: each net's bumps 50 um apart in both directions, the two nets'
columns 25 um apart, and 16 um pads landing on the M9 straps under them. Relative to the die's lower-left corner the
bump centres are at:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - ``VDD``
     - 7.38, 57.38, 107.38, 157.38, 207.38
     - 25.87, 75.87, 125.87
   * - ``VSS``
     - 32.38, 82.38, 132.38, 182.38, 232.38
     - 25.87, 75.87, 125.87

The specification limits static drop to 3% of 0.63 V, 18.9 mV per rail. The block is one flat level and takes the
whole limit from the bumps down, so the chip must land its bumps at these places straight onto the straps. A
chip-level grid between bump and block, or a wider bump pitch, adds drop that this budget does not hold. Sign-off
read 2.65% on ``VDD`` (16.7 mV, at a reorder-buffer register file of port 0) and 2.85% on ``VSS`` (17.9 mV, at
another of port 0) for route-17, with 3 mW assumed per register file. The plan estimates about 155 mA per rail at
full load.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. In route-17, chain 7
holds 967 scan flops, chains 3, 11 and 15 hold 965, chain 8 holds 962 and the other eleven 964 each, 15,428 in all
(``make scan-flush`` on its final netlist). A lockup latch sits wherever a chain passes from one clock tree to
another: two in route-17, ``scan_lockup_6_0`` in chain 6 (``mclk`` to ``fclk``) and ``scan_lockup_15_0`` in chain
15 (``fclk`` to ``rclk``), stitched as ``DLLx1`` and resized by the repairs to ``DLLx3`` and ``DLLx2``. The scan
flops have only an inverting output, so a chain's polarity depends on its length, and chains 3, 7, 11 and 15 invert
while the others do not. Lengths, latches and polarities change with every stitch, so the test program must take
them from the final netlist.

.. list-table::
   :header-rows: 1

   * - Signal
     - In shift
     - In functional operation
   * - ``test_mode``
     - high: ``tclk`` clocks every flop through the three clock muxes
     - low
   * - ``scan_en``
     - high: every scan flop takes its scan input and every clock gate is open
     - low
   * - ``mclk``, ``fclk``, ``rclk``
     - held low by the tester
     - running
   * - ``mclk_rst_n``, ``fclk_rst_n``, ``rclk_rst_n``
     - held high
     - driven by the chip's reset controller
   * - ``scan_in[15:0]``
     - driven by the tester
     - low
   * - ``scan_out[15:0]``
     - strobed by the tester; gated with ``scan_en``
     - low

The tester drives every input and strobes every output half a ``tclk`` period (5 ns) from the edge. In route-17
shift setup had 4.19 ns to spare at SS, and shift hold 5.0 ps at FF (route-05 had missed it by 26.3 ps on 925
endpoints, 922 of them behind functional input ports).

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff/`` from the final routed database of the flow's work folder
``FLOW_WORK`` (default ``build/flow``) and from the sign-off run's folder ``SIGNOFF_OUT`` (default
``build/signoff/msch``, where ``make signoff`` puts it). ``HANDOFF_DIR`` moves the folder:

.. code-block:: sh

   make handoff
   make handoff FLOW_WORK=build/flow2 SIGNOFF_OUT=build/signoff/msch-flow2 HANDOFF_DIR=build/handoff-flow2

It first checks by checksum that the sign-off run read this database, this GDS and both SDCs, and stops otherwise,
since the SPEF and the figures would then belong to another layout. Each view is then built and read back by the
tool that consumes it, and a view that fails to read stops the target. The LEF read-back is first seen to refuse a
bad abstract (``tests/cases/handoff_abstract_bad.lef``, supply pins on M9 alone). The pin lists of the LEF, the
three models and the netlist must agree, and ``MANIFEST`` lists every view with its size, checksum and source. The
target runs one OpenROAD or OpenSTA session at a time on 3 threads (``HANDOFF_THREADS``), with about 2 GB at most,
and took about 17 minutes on route-17. Logs go to ``build/handoff/work/``. It also checks the final database's pins
against ``flow/pin_order.csv`` (``scripts/pin_order.py``), after the check's own bad cases, and found route-17's
3,340 pins with 0 differences.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
     - Read back
     - route-17
   * - ``msch.gds``
     - layout as streamed, with filler and decap cells
     - copy of ``6_final.gds``
     - KLayout: one top cell ``msch``, as large as the LEF
     - 167 MB
   * - ``msch.lef``
     - abstract: signal pins on their layers, supply pins on the M8 and M9 straps, obstructions on M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers`` (``scripts/handoff/abstract.tcl``)
     - OpenROAD on the kit's technology LEF: class BLOCK, 3,340 signal pins, supply pins on M8 and M9, obstructions
       on M1 to M7 only
     - 0.5 MB
   * - ``msch_func_SS.lib``, ``_TT``, ``_FF``
     - timing models of the functional mode
     - ``write_timing_model``, one session a corner (``scripts/handoff/timing_model.tcl``)
     - OpenSTA: cell ``msch``, 3,340 signal pins, 10,065 arcs each
     - 2.6 MB each
   * - ``msch.v``
     - netlist with scan, without supply ports and physical-only cells
     - copy of ``6_final.v``
     - OpenSTA: links as ``msch``, 113,391 instances, 3,340 ports
     - 15 MB
   * - ``msch_SS.spef``, ``_TT``, ``_FF``
     - parasitics as sign-off extracts them; the kit has one rule set, so the three are equal
     - copy of sign-off's ``parasitics/CORNER.spef``; a missing one stops the target
     - OpenSTA on the netlist: every net with a load annotated
     - 212 MB each
   * - ``msch_func.sdc``, ``msch_shift.sdc``
     - constraints of the two modes
     - copies from ``constraints/``
     - OpenSTA on the netlist and SPEF: ``func`` at SS and TT, ``shift`` at FF
     - 5 kB, 2 kB

Three points need care when the views are used.

- The models are written from the functional SDC with its driving cell on every input but the clocks, because
  ``write_timing_model`` counts a clock port's driving cell into every arc. Their arcs include the block's 5%
  derates and the 10% on the register files, so a chip that derates the ``msch`` instance counts them twice.
  ``VDD`` and ``VSS`` appear in them as inputs without arcs, as OpenSTA writes them. Each model is written in an
  OpenSTA session with that corner's libraries alone, since with several corners loaded the fast model takes the
  slow corner's clock-to-output times and hides hold misses at the chip. In route-17's models the rising
  clock-to-output arc of ``be_cmd_valid`` from ``mclk``, at the table's smallest load, is 660.6 ps at SS,
  482.7 ps at TT and 383.8 ps at FF (read from the three ``.lib`` files of ``make handoff`` on route-17).
- The SDCs source the sign-off command's helper (``/opt/signoff/sdc.tcl``), which places each port delay at the
  register nearest the mean clock arrival. They are meant for the block's netlist with its SPEF, as the read-back
  reads them, and not for the Liberty model.
- With the kit's own sequential library OpenSTA passes no clock edge through a clock gate whose test enable is held
  high, so in shift it times only the registers outside the gated trees (986 endpoints in route-17's read-back,
  against 33,979 in sign-off). Sign-off times shift with a copy of that library without the clock gate's
  conditional arcs, and a chip that times shift must do the same. On route-05 the same arcs moved the one input path
  into a clock-gate enable in ``func`` by 4 ps. On route-17 the model sessions read hold +10.5, +8.0 and +5.0 ps at
  SS, TT and FF, as sign-off did, and setup +5.5, +89.6 and +123.4 ps against sign-off's +5.5, +88.7 and +122.9 ps.

The run's timing and hold-buffer summaries are generated beside its record: ``make timing-summary RUN=route-17``
writes ``runs/route-17/timing-summary.txt`` from the sign-off reports and the run's ``targets.csv``, and ``make
hold-summary RUN=route-17`` writes ``runs/route-17/hold-summary.txt`` from the final, tree and global-route
databases. route-17 has 12,602 hold buffers, 6.16% of the standard-cell area: 6,358 placed by the repair after the
tree, 5,876 by the repair on the global route and 368 by the ECO (``runs/route-17/hold-summary.txt``). By domain,
9,093 feed ``fclk`` registers, 3,127 ``mclk``, 247 ``rclk`` and 135 registers of more than one clock.

Estimates
=========

The register files have a typical view only, which the flow and sign-off use at every corner with a 10% derate.
Every figure on a path into or out of a register file rests on that view and is an estimate: the half-period paths
of the write and reorder buffers, the models' arcs through them and the macros' minimum period. So are the power and
the IR drop, which take 3 mW per register file as the specification assumes.

Open items
==========

Release 1.0 is commit 1afc533 (run route-14), and it stays the last release, so the route-17 views described here
are not released ones. On route-17's final database the whole sign-off run gives SIGNOFF PASS (27 checks passed),
and so does ``signoff run --release`` (28 checks passed, the recorded figures included), with the clock slew at TT
met (43.8 ps against 60). ``make targets`` meets the clock skew in every domain (``mclk`` 62.87, ``fclk`` 42.5,
``rclk`` 6.13 and ``tclk`` 62.87 ps against 80). The block is not signed off for clock insertion:

.. list-table::
   :header-rows: 1

   * - Item
     - route-17
   * - clock insertion
     - ``mclk`` 476.91, ``fclk`` 469.0, ``rclk`` 435.14 and ``tclk`` 517.75 ps at SS against 350, missed by three
       attempts (``signoff/pending``)
   * - clean rebuild
     - ``make signoff`` ran from a clean checkout to the end at b204a58, but its clock tree stage was stopped once and
       run again from the kept placement, so a rebuild in one go is not shown to repeat route-17's database
