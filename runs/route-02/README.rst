=======================================================================================
route-02: global route without overflow, repair on the route, detailed route unfinished
=======================================================================================

cts-03's database (flow of commit 0f3b368, build/flow3) through the flow's own global route, a timing repair on
that route (flow/grt_repair.tcl, added after this run had started and run by hand with 300 setup iterations) and
detailed routing on 12 threads. Timing in this record is the flow's own (SS for setup, FF for hold).

Global route
------------

Pin access and the route took 17 minutes; the route ended without overflow after 10 of 15 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              794454        381496           48.02%             0 /  0 /  0
    M3             1092958        462325           42.30%             0 /  0 /  0
    M4              838852        369837           44.09%             0 /  0 /  0
    M5              866774        223193           25.75%             0 /  0 /  0
    M6              661699        179720           27.16%             0 /  0 /  0
    M7              641905         53502            8.33%             0 /  0 /  0
    Total          4896642       1670073           34.11%             0 /  0 /  0

With the router's parasitics the tree's repair did not hold: setup read -182.1 ps (TNS -110 ns) and hold -64.9 ps,
where the placement estimate had shown +0.9 and -0.19 ps. The worst paths ran through long wires that the router
had put on M2 and M3, for example 92 ps of wire at a slew of 297 ps into the picker's candidate logic
(``u_picker.issue[41]`` to ``gen_port[2].u_queue.candidate[52]``).

Repair on the route
-------------------

A first repair with the flow's 2,000 setup iterations ran at about 13 iterations a minute and was stopped. Run
again with 300, it took 31 minutes: slew repair (104 buffers on 71 nets) and an incremental route, setup from
-134.0 ps over 1,163 endpoints to -17.7 ps on one endpoint (``u_backend.be_wr_data[146]``), then hold with 1,049
buffers, and a last incremental route without overflow::

    before: wns -182.13  tns -110227.70  hold -64.85
    after:  wns  -17.72  tns     -34.76  hold  -4.45

A detailed route of the unrepaired global route had been started beside it and was stopped at 60% of its first
pass (32 minutes, 26 GB) once the repaired database was there.

Detailed routing
----------------

The detailed router took 43.6 minutes for its first pass, which left 47,090 violations, most of them on M2 (15,510
end-of-line keep-outs, 6,780 rechecks, 5,022 shorts) where the global route had filled 48% of the tracks. The next
pass took 56.8 minutes and left 10,994; memory peaked at 36.9 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3139      0    479      0    379      0     37      0     12      0      0
    Metal Spacing       83   1193      0    990      0    451      0    116      0    942      0      6
    Recheck             20   6780      0   4151      0    997      0    177      0     30      0     11
    Short                0   5022    185   1477     10    418     19    118      0     36     10     16
    eolKeepOut           0  15510      0   1722      0   1600      0    186      0     12      0      0

The third pass was at 60% after 27 minutes with 8,642 violations when the session's work was landed, which ended
the run before it wrote a database. So this run leaves no routed database, no GDS and no sign-off run.

What follows from it:

- The global route should leave more room on M2 and M3 (a larger layer adjustment there) so that the detailed
  router starts from fewer violations; at this rate the router needs well over three hours on 12 threads.
- The router's 37 GB leave no room for a second routing run beside it on this machine.
- The flow at the commit that lands this record builds the same database with the macro grid fixed; its global
  route, with the repair at 300 iterations, is the place to judge the layer adjustment before routing again.
