===================================================================================
cts-05: the trees of flow7, flow9 and flow10, on route-06's placement
===================================================================================

Four trees on route-06's placement (``3_place.odb`` of flow6, flow of 56c9314, whose synthesis, floorplan and
placement stamps they share): flow7 (flow of 888d1a7), flow8 (a trial between flow7 and flow9, not committed), flow9
(flow of d371f9f) and flow10 (flow of 47f3f9b). Figures are at SS with the ``func`` constraints (``shift`` for
tclk) and the placement estimate, from ``make targets`` and ``make idle-power`` on each ``4_cts.odb`` after repair,
and from the stage logs.

Why route-06's global route missed hold
=======================================

route-06's repair on the global route stalled at -76.3 ps on ``u_backend.read_beats[4]/SI``. Its launch and capture
registers sat on two leaves of the back end's gated tree whose arrivals differed by 85 ps with the router's
parasitics: ``clkbuf_leaf_6_u_backend.gated_clk`` took 166.6 ps for its input net. The leaf stood at x = 181 um,
118.5 um from its branch buffer ``clkbuf_2_1__f`` at x = 64 um, and 4.2 um from ``clkbuf_2_3__f``, a buffer of the
same level. The tree builder's H-tree hands leaf buffers to branch buffers by count, not by place; a geometric audit
of the tree right after the builder found the same on ``clkbuf_leaf_35`` and ``_36`` (110 and 111 um) and on leaves
and registers of the port FIFOs' and reorder buffers' trees (60 to 93 um).

What changed in the flow
========================

- flow/clock_clusters.tcl moves every clock gate whose registers' middle lies more than 60 um away (as well as a gate
  of 100 registers or more at 40 um): 18 gates on this placement, among them the reorder buffers' write-clock gates,
  which had driven 134 to 140 um to their first buffer.
- flow/clock_roots.tcl puts a BUFx12f beside each clock port (the specification drives the clock ports from a BUFx4)
  and one at each mux output, after the tree builder. Ahead of the builder, the buffer at a mux output made the
  builder leave that mux's ungated registers on the root net without a tree (fclk_int's 242 registers, rclk_int's
  226 and mclk's 137, in the first attempt of flow7).
- flow/clock_reparent.tcl moves each load more than 60 um from its driver to the nearest driver at the same depth
  below the same root, where that halves the wire, at most three loads more on any driver: 18 loads, among them the
  three back-end leaves above.
- flow/clock_balance.tcl plans its padding before inserting it: delay that every point below a trunk buffer needs
  goes once at that buffer, and delay below a clock gate goes behind the gate (a BUFx12f at the gate's output and a
  chain of BUFx4f ahead of it), where it toggles only while the gate is open.

flow7 (888d1a7)
===============

Points at the gates and at the ungated buffers that drive registers, as in flow6: 66 branches, target 410.5, 413.9
and 416.9 ps after three passes, with 95, 21 and 16 buffers (48 of them shared at trunk buffers). flow6's tree had
650 balance buffers and a target of 474.4 ps.

The repair after the tree started at -278.0 ps on ``gen_port[0].u_rob.u_mclk_gate.u_icg/ENA``: with the padding behind
the gate, the gate's clock pin comes earlier, and its enable, launched at the common target, has that much less time.
Setup was met after repair, hold -0.06 ps with 7,604 buffers (3.93% of the standard-cell area), SLVT 9.57% of
104,570 logic cells.

::

    mclk  skew 50.1 ps  insertion 436.4 ps
    fclk  skew 93.8 ps  insertion 444.9 ps   earliest: a reorder buffer's register-file read clock, 351.1 ps
    rclk  skew  8.1 ps  insertion 416.9 ps
    tclk  skew 97.5 ps  insertion 481.6 ps   earliest: the same register file, 384.1 ps

    idle power 12.85% of full load, PASS against 15% (idle 3.59 mW: clock 1.03, leakage 2.09, logic 0.47;
    full 27.97 mW); route-06's tree: 22.29%, a miss

fclk and tclk miss 80 ps. The register files' clock pins, behind an inverter of their own, were not balance points,
and came 60 to 90 ps ahead of the registers of their branch; the port slices' gated subtrees still spread 50 to
60 ps inside.

Global route of flow7 (``make global-route``, 8 threads): no overflow after the extra rounds, 37.78% usage,
1,183,300 um. With the corrected estimate, setup read -251.7 ps (TNS -92.2 ns) and hold -41.5 ps before repair
(route-06: -234.9 ps and -103.8 ps). The setup repair ended at +8.35 ps (TNS 0), above the 7 ps of the estimate gap.
The hold repair found 5,353 endpoints; it brought TNS from -15.1 ns to -0.17 ns in about 3,500 iterations and then
held WNS at -14.5 ps on scan inputs for 1,800 more while it placed 1,300 more buffers, and was stopped by hand:
flow7 was not routed. Its fclk and tclk skew missed on the tree's own estimate, and flow9 followed.

flow8 (trial, not kept)
=======================

The register files counted with the registers below their gate, measured by the earlier of the rise and fall
arrival at their pins: target 398.1 ps, and fclk and tclk skew of 106.0 ps each. The register files still came
early within their gates' branches, and a lockup latch of the fclk port slices (``scan_lockup_15_0``) was the
latest fclk sink.

flow9 (d371f9f)
===============

Every leaf buffer, register-file inverter and bufferless gate is a point, below the gates too: 911 points, target
440.4, 442.0 and 448.0 ps after three passes, with 454, 446 and 386 buffers (477 of them shared), then two buffers at
the muxes' tclk inputs for a tclk target of 477.1 ps (tclk through the three muxes: mclk 464.6 to 486.2, fclk 461.4
to 492.8, rclk 447.0 to 451.7 ps).

The repair after the tree went from -308.7 ps (TNS -25.1 ns, 380 endpoints) to met, with hold -0.26 ps and 6,051
buffers (3.12%), SLVT 10.73% of 104,178 logic cells. CTS stage 15 min 29 s, on 4 threads.

::

    mclk  skew 61.0 ps  insertion 492.8 ps   PASS / MISS
    fclk  skew 69.3 ps  insertion 491.2 ps   PASS / MISS
    rclk  skew  4.7 ps  insertion 443.6 ps   PASS / MISS
    tclk  skew 63.0 ps  insertion 524.2 ps   PASS / MISS

Every skew target passes on the tree's own estimate; insertion grew by 27 to 56 ps against flow7, since every point
now waits for the latest one.

The latest sinks of mclk and fclk are register-file pins (``gen_port[2].u_rob.gen_sram[3]`` wclk at 492.8 ps,
``gen_sram[0]`` rclk at 491.2 ps), some 45 ps over the registers. flow9's balance measured a register-file pin by the
earlier of its rise and fall arrival, which is the fall that the clock's rising edge makes; the targets count the
pin's active rising edge from the clock's falling edge, and the two differ by the rise and fall delays through the
tree and the inverter.

flow10 (47f3f9b)
================

As flow9, with each clock pin measured by its active edge from the clock edge that launches it, as the targets
count it. 911 points, target 440.4, 450.1 and 455.9 ps after three passes with 465, 425 and 359 buffers (478
shared), then two buffers at the muxes' tclk inputs for a tclk target of 489.3 ps (through the three muxes: mclk
469.6 to 509.0, fclk 475.0 to 499.6, rclk 451.8 to 470.0 ps). The repair after the tree went from -322.6 ps (TNS
-24.8 ns, 427 endpoints) to met, hold -0.32 ps with 6,548 hold buffers (3.37%), SLVT 10.65% of 104,638 logic cells.

::

    mclk  skew 36.8 ps  insertion 473.7 ps   PASS / MISS   latest: scan_lockup_6_0, 473.7 ps
    fclk  skew 24.6 ps  insertion 460.1 ps   PASS / MISS
    rclk  skew 18.2 ps  insertion 461.9 ps   PASS / MISS
    tclk  skew 31.5 ps  insertion 501.1 ps   PASS / MISS

    idle power 13.16% of full load, PASS (idle 3.82 mW, of which clock 1.06; full 29.05 mW); flow9's tree 13.20%
    worst clock-pin slew 77.7 ps at SS (the power script's check)

Rebuilt with a6b2852, where the active-edge procedure moved into flow/active_edge.tcl, the tree came out the same to
the byte (``4_1_cts_tree.odb``, md5 4a7befe7), and flow10's stamps were adopted. Its global route is run route-09.

Weaknesses seen
===============

- Balancing every point to the latest one costs insertion: flow10's is 473.7, 460.1, 461.9 and 501.1 ps, 15 to 45
  ps over flow7's in mclk, fclk and rclk.
- The passes do not converge: in flow9 each of the three placed 386 to 454 buffers, and the target rose by 7.6 ps
  (flow10: 359 to 465, 15.5 ps). The plan takes 15 ps a buffer; a BUFx4f between two others gives 13 to 14 ps
  at SS.
- The clock gates' enables lose the padding that now stands behind the gates; the repair meets them on the
  placement estimate (flow7, flow9 and flow10 all started near -300 ps on gate enables), and flow9's global route
  ended 25 ps short on the P2 loop where flow7's met it (runs route-07 and route-08).
- Insertion stays over 350 ps in every domain.
