===================================================================================
route-12: flow10 rebuilt again, and the ECO's detailed route mended
===================================================================================

The whole flow of 7bd6283 from synthesis in an empty build/flow10, with route-10's thread counts: ``make place`` on
6 threads, ``make cts`` on 4, ``make global-route`` on 10 and ``make route`` on 12. The flow before the ECO is that of
190b00f (route-11). Figures at SS unless named.

Why the ECO's detailed route took the whole design
===================================================

route-11's ECO stage marked 216 nets for routing again, and its detailed route then had 2,476,289 violations at 70% of
its first pass. We reproduced it on ORFS's stock gcd design in ASAP7 (430 cells, routed with ``make route``), with a
copy of flow/eco.tcl that changed a few cells:

.. list-table::
   :header-rows: 1

   * - Run on gcd's ``5_route.odb``
     - First-pass violations
     - Result
   * - ``detailed_route`` alone
     - 4
     - clean
   * - ``extract_parasitics``, then ``detailed_route``
     - 5,698
     - DRT-0206, 50 nets unconnected
   * - the ECO script with no edit at all
     - 5,695
     - DRT-0206
   * - the ECO script with the extraction in a process of its own, 4 buffers and 4 resized cells
     - 43
     - clean after three passes

``extract_parasitics`` rewrites the wires it reads: the design held 12,590 wire entries after loading and 2,264 after
the extraction, and the detailed router's own check counted 5 violations on the routed database and 5,844 on the
same database after the extraction alone (2,648 rect-only, 1,374 minimum area, 955 shorts). OpenROAD's issue 11471
reports the same on another kit. The ratio on gcd (63 first-pass violations for a whole route, 5,695 after the
extraction) matches route-11's (33,413 and 2.48 million).

The ECO now extracts in an OpenROAD process of its own on the database file and only reads the SPEF, before the
edits from ``5_route.odb`` and after them from the written ``6_1_fill.odb``. The global router loads the database's
guides before its incremental mode (on gcd, ``repair_timing`` otherwise stopped with RSZ-0074 on a net it had not
changed), and FLW-0910 counts every net left without wires, since the incremental route also takes the wires of the
nets that the repair tried and undid (gcd: 17 nets on changed cells, 138 routed again). Setup is repaired to a 5 ps
margin, since the changed nets are timed on the wire-load model until they are routed.

The rebuild repeats route-10 and route-11
=========================================

Stage times: ``make place`` 26 min 12 s with synthesis and floorplan, ``make cts`` 26 min 34 s, ``make global-route``
1 h 11 min 38 s, ``make route`` 1 h 27 min 22 s (peak 37.4 GB). The global route's repair ended at setup -11.01 ps,
hold +6.66 ps in the flow's view, and the detailed route's passes (33,413, 7,169, ... 10, 10, 0 violations) and its
1,218,575 vias are route-11's to the figure. The ECO's extraction before any change gave route-11's -45.12 ps (TNS
-411.6 ps) and hold -2.16 ps in the flow's view.

The estimate against the extraction, layer by layer
===================================================

``scripts/estimate_gap.tcl`` on ``5_route.odb`` with the ECO's SPEF (``5_4_eco_before.spef``) against
``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with the flow's layer values (flow/layer_rc.tcl), the
summary in ``estimate-gap.txt``. The clock ports' own nets (``mclk``, ``fclk``) have no global route to the port pin
(EST-0026) and were excused by name (``GAP_EXCUSED_NETS``); the script stops on any other net without parasitics.

::

    layer   routed um   flow R  extracted R   ratio   flow C  extracted C   ratio
    M2         117856    28.75        29.72   1.034   0.1846       0.1868   1.012
    M3         221723    33.19        31.28   0.943   0.1475       0.1404   0.952
    M4         268206    18.56        18.02   0.971   0.2200       0.2139   0.972
    M5         167647    19.16        18.98   0.991   0.1727       0.1711   0.991
    M6         125715    11.89        11.87   0.999   0.1975       0.1960   0.992
    M7          44195    12.69        12.50   0.985   0.1946       0.1881   0.967

The layer values fitted on route-05 hold on this route within 6% in R and 5% in C, and the values that the fit
proposes now are within 1% of them, so no new layer correction follows. The 107 nets of the ten worst P2 paths carry
the same capacitance on both sides (ratio 0.999), but the paths' wire delay is 12 to 42 ps larger extracted
(``candidate[53]``: 122.4 against 109.8 ps; ``candidate[40]``: 136.8 against 96.4 ps), and their cell delay 2 to
18 ps larger with it. The P2 paths' mean gap is 39.7 ps. So the gap on this loop lies in the nets' resistive
topology, which the router's segments give only to the gcell, and not in the layer values. The ECO repairs setup on
the extraction itself, which takes that gap out of the estimate's hands.

.. image:: layout.png

The final database after the ECO (``6_final.odb``, flow/picture.tcl, quantized to 64 colours).

The ECO stage
=============

``make eco`` (12 threads, 62 min): before any change, setup -45.12 ps (TNS -411.6 ps) and hold -2.16 ps in the flow's
view. Slew repair 15 buffers in 19 nets; setup repair to its 5 ps margin in its own view (48 resized, 29 of them to a
faster Vt, 13 pin swaps, 1 clone); the skew step found no endpoint below its margin (FLW-0935); hold repair 44
buffers to +5.1 ps, no chains. FLW-0910: 278 nets on changed cells, 304 nets without wires. The detailed route took
those nets only, in 36 min with a 40.7 GB peak: passes of 2,172, 138, 47, 2, 1, 1 and 0 violations, wire 977,963 um
(route: 977,976), 1,219,381 vias. Extracted again from the written database: setup -26.11 ps (TNS -147.0 ps), hold
+5.15 ps in the flow's view.

The ECO read +5.0 ps where the routed result gave -26.1 ps: the resizer times the nets it changes on the wire-load
model until they are routed, and the changed cells sit on the P2 broadcast nets, whose wire dominates. The stage now
repeats its round (flow/eco.tcl, up to three rounds, each judged on a fresh extraction of the last routed result)
and repairs to a 20 ps margin, below the 31 ps measured here. That version has not run yet.

Sign-off checks on the result
=============================

Two ``signoff run --only`` runs on the ECO's database, beside each other: ``-D flow=build/flow10 -D
stage=6_1_fill -j 8 --only parasitics,corners,slack,clocks,electrical`` and, on ``6_final`` with its GDS, ``-j 4
--only drc,lvs,routing,antenna,placement,macros,grid``. The whole sign-off run (``make signoff``, about 1 h 50 min)
was not started, so the function, logic, constraint-audit and project checks were not run on this database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - parasitics, corners, placement, grid, lvs, macros, routing
     - PASS (3, 11, 4, 7, 7, 11 and 6 items)
   * - drc
     - every item met on the 77 sampled windows of 384 (route-05: 30 M7.W.3 markers from the macro grid's via stacks),
       so the one-column stacks of flow/pdn.tcl clear the rule; its pending row is removed. The deck's 52,267
       markers in 17 rules that stock blocks break too are not judged
   * - antenna
     - N/A, the kit has no antenna rules
   * - electrical
     - every item met (route-11 before the ECO: 109 slew misses at SS, 142 at FF); its pending row is removed
   * - slack
     - 37 of 39 items: setup ``func`` SS -26.1 ps over 18 endpoints (0.144 ns in all), ``u_bank_tracker.legal_ahead[30]``
       to ``gen_port[1].u_queue.candidate[9]``; hold ``shift`` FF -2.6 ps over 27 endpoints (0.029 ns in all),
       ``dsp_wr_data[209]`` to ``gen_port[1].u_port.buffer_data[1][209]``

The worst path of each mode and corner is in ``worst-paths.txt`` (scripts/worst_paths.py), with the two failing
paths in full::

    func  FF setup     118.0 ps  u_write_buffer.gen_data_sram[2].u_sram.u_macro -> u_backend.be_wr_data[129]
    func  SS setup     -26.1 ps  u_bank_tracker.legal_ahead[30] -> gen_port[1].u_queue.candidate[9]
    func  SS hold        6.1 ps  gen_port[1].u_port.buffer_data[1][242] -> gen_port[1].u_port.buffer_data[0][244]
    func  FF hold        5.2 ps  gen_port[2].u_unroller.length_q[7] -> gen_port[2].u_port.request[36]
    shift FF hold       -2.6 ps  dsp_wr_data[209] -> gen_port[1].u_port.buffer_data[1][209]
    shift TT hold        3.4 ps  dec_cmd_addr[24] -> gen_port[0].u_port.request[56]

The shift-mode hold miss at FF is new: route-11 met it by 5.51 ps before the ECO. The ECO's hold repair works on the
flow's constraints, and after the ECO their view read hold met by 5.15 ps on every endpoint, so the sign-off view of
these ports, with the tester's delay taken from a register's clock arrival (270 ps at FF), reads at least 7.7 ps less. The path has two hold buffers (``hold25053``,
``hold25054``) from the global route. The setup miss keeps to the P2 loop; the capture clock of the queue behind its
gate passes eight balance buffers.

``make targets`` on ``6_final.odb`` with ``6_final.spef`` (``targets.csv``): skew mclk 62.17, fclk 51.43, rclk
18.34, tclk 62.17 ps over the three trees, PASS; insertion 487.32, 479.39, 455.9, 525.66 ps, MISS; start utilization
52.19%, die 36,381.2 um2, aspect 1.5971, hold buffers 5.32% (10,614) and SLVT 11.08% of cells PASS.

``make idle-power`` on the final database and netlist (``idle-power.csv``): idle standard-cell power 13.46% of full
load, PASS (idle 3.97 mW, of it 1.08 mW clock and 2.42 mW leakage), the first figure on a routed database; its pending
row is removed.

The ``clocks`` check was still in its constraint audit at landing (two one-thread sessions, started 01:29), so the
port windows and clock slew at TT have no figure on this database, and its pending row stays as route-05 left it.
On the final netlist (``6_final.v``), ``make scan-flush`` passed: 16 of 16 chains, 15,393 scan cells, with its
self-test failing the cut netlist's one chain as it should. ``make reset-sim`` passed (four-state reset simulation,
RESET PASS).
