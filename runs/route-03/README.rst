========================================================================
route-03: layer adjustments on M2 and M3, global route and detailed route
========================================================================

build/flow4: synthesis, floorplan, placement, clock tree and its repair from the flow as it stands at this
record's commit (they were built at dc0fbfb, and no input of theirs has changed since), then the flow's global route
with new layer adjustments (72b7461), the repair on that route and detailed routing on 12 threads. Timing in this
record is the flow's own (SS for setup, FF for hold) unless a sign-off run is named.

Layer adjustments, judged at global route
-----------------------------------------

route-02's detailed router began from 47,090 violations, 15,510 of them M2 end-of-line keep-outs, where the global
route had filled 48% of M2 with the platform's adjustment of 0.25 on every layer. Four trial global routes on
flow4's clock-tree database (ten rounds, no pin access, about four minutes each; total demand and the overflow
left after ten rounds)::

    adjustment                          M2 demand   total usage   overflow after 10 rounds
    0.25 on M2 to M7 (platform)           357,931        34.1%        3
    M2 0.5,  M3 0.4,  M4-M7 0.25          264,715        39.2%       50
    M2 0.55, M3 0.45, M4-M7 0.2           224,890        38.9%       51
    M2 0.65, M3 0.5,  M4-M7 0.15          176,374        38.4%       34

The last halves the M2 demand for 3% more wire, and the overflow left after ten rounds sits in gcells of zero
capacity beside the write-buffer macros that the full route's later rounds clear. It is set in flow/global_route.tcl;
the router keeps the setting in the database, so the repair's incremental routes and the detailed router read it
too.

Global route
------------

Pin access (7.5 minutes) and the route took 20 minutes and ended without overflow after 15 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              341053        194313           56.97%             0 /  0 /  0
    M3              724467        368973           50.93%             0 /  0 /  0
    M4              934348        482548           51.65%             0 /  0 /  0
    M5              971009        336200           34.62%             0 /  0 /  0
    M6              750838        234648           31.25%             0 /  0 /  0
    M7              739557         95595           12.93%             0 /  0 /  0
    Total          4461272       1712277           38.38%             0 /  0 /  0
    Total wirelength: 1197659 um

With the router's parasitics: setup -258.5 ps (TNS -81.4 ns), hold -138.7 ps. The worst setup path runs from the
bank tracker's ``bank_open[12]`` to ``gen_port[3].u_queue.candidate[52]``, with 162 ps of wire after an INVx2 that
drives 50 fF.

The hold misses sit in the backend's mclk tree. The leaf buffer ``clkbuf_leaf_5_u_backend.gated_clk`` takes
145 ps at FF (185 at SS) where its neighbours take 12 to 45, because the net that feeds it,
``clknet_2_1__leaf_u_backend.gated_clk``, spans 128 um with ten leaf buffers (96 fF at SS). The backend's
registers stretch along the whole south edge (16 to 184 um). Scan inputs of registers behind that leaf, launched
from the port queues' trees, missed hold by up to 128 ps at SS before the repair, and still by 99 ps at FF after it.

Repair on the route
-------------------

flow/grt_repair.tcl, 37 minutes: slew (181 buffers on 110 nets, 26 resized), then setup from -235.3 ps over 1,082
endpoints (300 iterations and the repair's last pass), then hold at both corners, and a last incremental route
without overflow::

    before: wns -258.53  tns -81354.17  hold -138.66
    after:  wns  -25.19  tns    -90.42  hold  -99.10

Hold repair placed about 960 buffers and stopped (RSZ-0066) with 19 scan inputs in the backend's tree still short,
-99.1 ps the worst at FF. repair_timing left them, though their setup slack is over 1 ns. The ECO stage now chains
buffers on such pins after its own hold repair (flow/eco.tcl, eb5b08e).

The repaired netlist against the RTL
------------------------------------

``signoff run --only gatesim,size,equiv,rtl,structure,crossings -D flow=build/flow4 -D stage=5_1_grt`` (commit
699a26f) on the database after the repair on the global route: all six pass (size 2 of 2 items, structure 7 of 7,
crossings 9 of 9, equiv 6 of 6, gatesim 24 of 24, rtl 6 of 6; rtl compared with scan_en at 0, scan_out not
compared), in 7 minutes at -j 8.

Idle power on the global route
------------------------------

``make idle-power`` on this route's database (its own netlist, placement parasitics, SS): standard cells draw
3.66 mW idle against 28.21 mW at full load, 12.97% (limit 15%); leakage 2.13 mW idle and 1.60 mW at full load, the
clock tree 1.05 and 12.32 mW. This is an estimate on a database before detailed routing, not a figure of record.

Detailed routing
----------------

The flow's detailed route on 12 threads ended without violations after seven passes, in 2 h 54 min after 7.5
minutes of pin access, with a 37.3 GB peak::

    pass   violations   minutes
    0          33,907      41.6
    1           6,999      61.3
    2           3,853      41.1
    3              88      17.8
    4               6       3.7
    5               6       0.5
    6               0       8.4

The first pass left 33,907 violations where route-02's had left 47,090; M2 end-of-line keep-outs fell from 15,510
to 10,938::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    650      0    276      0     59      0     14      0
    EOL                  0   1554      0    172      0    363      0     46      0     11      0      0
    Metal Spacing      104    660      0    546      0    610      0    176      0    940      0     15
    Recheck             17   5316      0   3538      0   1113      0    400      0    109      0     29
    Short                0   1898     57    703      4    713     27    122      3     61      3      7
    eolKeepOut           0  10938      0    677      0   1657      0    297      0     22      0      0

Wire 987,040 um (M2 122,069, M3 232,293, M4 274,357, M5 177,557, M6 128,284, M7 52,477), 1,200,719 vias. The
antenna check after routing found no net or pin violation (the kit has no diode cell, so none could have been
repaired). Fill cells: 118,726; design area 19,312 um2 at 56% utilization.

The routed database was lost
----------------------------

The flow's bookkeeping then failed: scripts/flow_stamps.py listed 5_2_route.sdc among the route stage's results,
a file that ORFS does not write, so recording the stage failed. The next step, the finish, began with a refresh
of the stamps; it took the route stage for one without a record and deleted 5_2_route.odb, 5_3_fillcell.odb and
5_route.odb. ORFS then started the detailed route again, and that run was stopped, since at 2 h 54 min it could not
end before this work had to land. The global route and its repair (5_1_grt.odb) are still in build/flow4.

Fixed at f8a3b4f: the route stage lists only what ORFS writes, refresh moves stale results aside into a folder
stale-TIME instead of deleting them, and a self-test of both cases runs in CI.

So this run leaves no routed database, no GDS and no sign-off run on a routed layout. The route itself is
known to converge: the same database with 12 threads gives the same route, about three hours, and then the
finish, the ECO stage and the whole sign-off run follow.

Clock-tree trials at global route
---------------------------------

The slow backend leaf is a tree that the placement estimate hides. Three trees were built on flow4's placement
with ORFS's cts step alone (no repair after it) and taken through the flow's global route, then compared with
the router's parasitics at SS (``report_clock_skew -setup``, worst pair per clock)::

    tree                                          mclk skew   fclk skew   WNS      hold WNS   overflow
    flow's CTS_ARGS                                 398.6       328.1     -363.2   -146.0     1
    + -distance_between_buffers 40                  377.3       301.4     -336.7   -135.4     0
    + -sink_clustering_max_diameter 30              421.9       312.1     -346.2   -199.8     0

flow4's own tree, after its repair, reads 426.2 and 328.6 ps there. Buffers every 40 um along the tree's wires
take about 20 to 27 ps off the worst pair; smaller clusters do not help. Neither explains the 300 ps gap between
these figures and the 67 to 89 ps that the placement estimate gave (cts-03), which is the next thing to measure on
a routed database with extracted parasitics. The flow is unchanged by these trials.
