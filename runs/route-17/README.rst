=====================================================
route-17: the tie-order repair and clock repeaters
=====================================================

The picker broke ties between ports in the wrong order: it compared two signed 2-bit distances from the port after
the one granted last, so the port before the last granted came first, and of two neighbouring ports the lower one
always won. 7f0003a makes both distances unsigned, and the bench's ``test_round_robin`` (204a9d8, in ``test=starve``)
checks 38 ties. On the old picker it fails at the first one::

    FAIL at 13770.652 ns: page-hit RDs with equal keys, dec granted last: issued in the order dec dsp, round robin gives dsp dec

The RTL change needs a new layout. route-16's clock skew miss (90.42 ps in mclk and tclk, from a balance chain on a
122.5 um wire) is addressed in the same run: the balance step puts repeaters on tree wires longer than 100 um
before it times the tree (b204a58). Route-17 is a clean clone of the repository under /var/cache, run with
``make signoff NUM_CORES=8`` from an empty build folder with an empty HOME, each stage at its fixed thread count.

Synthesis to placement
======================

Synthesis, floorplan and placement (7f0003a, 17:29 to 17:51 UTC) gave 15,428 scan flops, as route-16, and::

    [INFO FLW-0902] floorplan: cells 13238.8 um2, macros 5149.8 um2, core 235.440 x 147.420 um, utilization 53.0%

    msch placed (func): 3_place.odb
    cells 97333, 13383.4 um2; taps 82.9 um2; macros 5149.8 um2
    utilization 53.6% (cells, taps, macros over the core)
    SLVT 10.6% of cells
    mclk  setup worst slack 12.0 ps
    fclk  setup worst slack 33.2 ps

route-16's placement had +7.8 and +11.9 ps.

Clock tree
==========

The first tree (cf029d1) put repeaters on every load more than 60 um from its tree driver, the reparenting bound.
That took 110 repeaters on 102 loads, most of them leaves 60 to 90 um from their branch buffers, and the balance
target rose over the three passes from 469.0 to 483.1 ps (route-16: 454.1 ps). Eight loads were beyond 100 um,
among them the register block's ``clkcluster_2`` at 134.3 um from ``clkbuf_1_1_0_u_regs.mclk_config_clock`` (the
same branch that set route-16's skew) and five back-end leaves at 104.8 to 143.9 um. The stage was stopped and run
again with a bound of 100 um (b204a58)::

    [INFO FLW-0923] clock_balance: 16 repeaters on 8 far loads
    [INFO FLW-0913] clock_balance: pass 1, 893 branches, target 440.7 ps, 519 buffers (134 shared)
    [INFO FLW-0913] clock_balance: pass 2, 893 branches, target 442.9 ps, 425 buffers (113 shared)
    [INFO FLW-0913] clock_balance: pass 3, 893 branches, target 449.7 ps, 359 buffers (232 shared)
    [INFO FLW-0913] clock_balance: tclk target 483.0 ps, 2 buffers at the muxes' tclk inputs

The repair after the tree took setup from -278.6 ps to -1.69 ps and hold to -0.36 ps with 6,358 hold buffers
(route-16: from -166.3 ps, 5,279 hold buffers).

Global route
============

No overflow, 38.37% usage (route-16 38.71%). The repair on the route (router parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - Before the repair
     - After the repair
     - route-16 after the repair
   * - Setup WNS
     - -162.2 ps
     - -57.0 ps
     - -46.6 ps
   * - Setup TNS
     - -84.2 ns
     - -514.5 ps
     - -209.7 ps
   * - Hold WNS
     - -38.9 ps
     - -9.5 ps
     - -4.6 ps

The setup repair made 561 resizes (479 Vt swaps), 22 buffers and 1 clone. The hold repair stopped at its bound of
2% of the instances (2,200 buffers), and the chains added 3,140 buffers on 2,608 endpoints. The detailed route
started at 19:14 with these figures, for the ECO to close on the extracted parasitics as in route-16.
