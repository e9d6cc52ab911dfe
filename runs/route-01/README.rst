=================================================================================
route-01: global route of cts-01 ends with overflow, detailed routing not started
=================================================================================

Global routing of cts-01's database (flow at commit 41458b4, RTL of 3956aee), signals on M2 to M7, the router's
defaults otherwise, without its timing repair. Two attempts, each about 45 minutes on one to three cores.

.. image:: congestion.png

The picture shows the placement's estimated congestion (RUDY) with the macros: the hot areas are the pin channels
between the write-buffer macros at the south edge, the band above them where the queues, picker and write buffer
meet, and the port bands over the reorder macros in the north.

First attempt: 30 rounds against overflow
------------------------------------------

Pin access and the first route took 15 minutes, the 30 rounds another 30. The overflow fell from 1,382 units after
5 rounds to 530 after 10, 31 after 15 and 2 after 30, and the stage stopped on the last 10::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              814608        451785           55.46%             0 /  0 /  0
    M3             1122031        587696           52.38%             0 /  0 /  0
    M4              861546        460585           53.46%             1 /  0 /  5
    M5              874580        294485           33.67%             0 /  0 /  0
    M6              672281        216757           32.24%             1 /  0 /  5
    M7              654832         82892           12.66%             0 /  0 /  0
    Total          4999878       2094200           41.89%             2 /  0 / 10
    [ERROR GRT-0116] Global routing finished with congestion.

Each of the four last regions is a gcell of zero capacity on the row just above the write-buffer macros' top edge
(y = 34.77 to 35.34 um), crossed by one net. The database written on failure holds no routes, so the detailed
router refused it (``grt::have_routes``).

Second attempt: 15 rounds, congestion allowed
----------------------------------------------

With ``-congestion_iterations 15 -allow_congestion`` the router took 29.5 minutes, disabled the non-default rule of
one clock net and routed again, and ended with 16 units in gcells along the write-buffer macros' edges (y = 2.85 to
7.41 um and 34.77 um) and two under the reorder macros (y = 107.73 um)::

    M4              861546        460132           53.41%             1 /  0 /  4
    M6              672281        218471           32.50%             1 /  0 / 10
    M7              654832         80281           12.26%             0 /  1 /  2
    Total          4999878       2080440           41.61%             2 /  1 / 16
    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The flow's stage then routes again incrementally after its power recovery, and that call does not take the
congestion flag, so the stage failed after the route and wrote no database.

Decision
--------

Detailed routing was not started: the global route leaves overflow and setup is missed by up to 400 ps (cts-01),
and both causes are known. The next run starts from the frozen RTL (d8c8bdf), whose port outputs no longer hang on
the reset nets and whose clock gates are ICGx4, and needs:

- the pin channels of the write-buffer macros and the rows along their edges relieved (a wider channel, or routing
  blockage so that no gcell is left with zero capacity), judged at global routing;
- a global-route stage of our own, or no overflow, since the flow's incremental call after power recovery fails on
  any overflow that is left;
- the placement timing-driven again, or a timing repair before the tree that converges.

No GDS, no whole sign-off run and no routed figures come from this run.
