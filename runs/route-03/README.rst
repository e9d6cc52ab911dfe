==================================================================================
route-03: layer adjustments on M2 and M3, global route, detailed route and finish
==================================================================================

build/flow4: synthesis, floorplan, placement, clock tree and its repair from the flow as it stands at this
record's commit (they were built at dc0fbfb, and no input of theirs has changed since), then the flow's global route
with new layer adjustments (72b7461), the repair on that route, detailed routing on 12 threads and the flow's
finish. Timing in this record is the flow's own (SS for setup, FF for hold) unless a sign-off run is named.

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
from the port queues' trees, missed hold by up to 128 ps at SS and 99 ps at FF.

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

Idle power on the global route
------------------------------

``make idle-power`` on this route's database (its own netlist, placement parasitics, SS): standard cells draw
3.66 mW idle against 28.21 mW at full load, 12.97% (limit 15%); leakage 2.13 mW idle and 1.60 mW at full load, the
clock tree 1.05 and 12.32 mW. This is an estimate on a database before detailed routing, not a figure of record.
