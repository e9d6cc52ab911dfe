==========================================================================
place-07: two placement trials for the P2 loop (neither gave a placement)
==========================================================================

Two ways to shorten the P2 loop at placement were tried from route-06's floorplan (flow of 83b57f2), each in a work
folder of its own with 4 threads, and judged at placement against route-06's placement with ideal clocks, the
``func`` constraints and placement parasitics at SS (a script in the work folder, not in the project). Neither
produced a placement to take further. The flow is unchanged by them.

The baseline
============

On route-06's placement (``3_place.odb`` of build/flow10) the registers of the loop sit as follows (centre of the
registers whose names keep the module, um; the netlist is flat, so the logic has no module name)::

    gen_port[0].u_queue   618 registers  centre ( 27.0, 51.1)  x   3.1 .. 121.7
    gen_port[1].u_queue   618            centre ( 78.2, 61.5)  x  39.1 .. 119.7
    gen_port[2].u_queue   618            centre (190.5, 40.1)  x  98.7 .. 236.7
    gen_port[3].u_queue   618            centre (183.9, 54.8)  x  93.3 .. 228.0
    u_bank_tracker        983            centre ( 72.5, 35.9)  x   8.5 .. 161.1
    u_picker               90            centre ( 78.0, 36.5)  x  17.4 .. 160.2

With ideal clocks the queues' ``candidate`` registers miss by 93.1 ps on 264 endpoints (TNS -10.76 ns), worst
``gen_port[3].u_queue.candidate[48]``; the queues' ``status`` registers have +159.7 ps, the tracker +28.2 ps and the
picker's ``issue`` +58.4 ps. The worst path starts at ``u_picker.issue[44]`` and crosses the core to queue 3, with
buffers of fanout 9 to 16 on the way. So the P1 half of the loop (bank state and issue mask to the candidates) is
the one that misses, and the tracker and picker stand about 110 um from queues 2 and 3.

Trial 1: a placement region for the tracker and the picker
==========================================================

A region at the core's centre (x = 101.7 to 133.7 um, y = 40 to 64 um) holding the 1,072 registers of the tracker
and the picker, created in the floorplan stage with ``odb::dbRegion_create`` and a group.

- The placer's region support counted every hard placement blockage of the core (the macro channels) as fixed area
  inside the region: ``Fixed instances area: 3387.051 um^2`` in a region of 768 um2, utilization -13.4%, target
  density adjusted to -0.13 (GPL-0302). The region's overflow stayed at 1.2837 for 370 iterations, and the placement
  stopped with GPL-0307 (divergence).
- A box of 76 x 54 um (4,104 um2), large enough for that count, placed, but the top level then counted the region as
  fixed area (14,656.6 um2, against 10,545.5 um2 on route-06's placement) and raised its own density to 0.68: the region is a fence, kept free of every other
  cell, so the tracker's and picker's logic could not stand among their registers. That trial was stopped in its
  first timing-driven pass.

Trial 2: a stronger timing-driven net weight
============================================

``GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 5`` (the placer's default is 1.9), on the command line.
The placement was identical to route-06's to the byte (``3_3_place_gp.odb`` and ``3_place.odb``, md5 5fbb4052 and
ac872404). In both timing-driven passes the placer reports a worst slack of ``-5e-09`` (GPL-0106), against -95.9 ps
that OpenSTA reports on the same global placement with the same constraints; its net weights follow that figure,
which no path of the design shows. The cause is not traced.

What follows
============

Neither the region nor the net weight can move the tracker towards the queues with this placer. The P2 loop is
taken further on the routed database (route-10) by the ECO stage's repair, and the RTL option of the design review
(a copy of the bank state at each queue) stays open.
