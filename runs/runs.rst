========
Run list
========

Every run that decided something, newest last. Timing is setup at SS with the ``func`` constraints, 5% derates and
the specification's uncertainties; before the clock tree the clocks are ideal, so hold is not judged. Area is the
standard-cell area without taps and macros. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS mclk / fclk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-01a
     - 1cdf46d
     - synthesis, ``QUEUE_DEPTH`` 12
     - -
     - -
     - -
     - -
     - -
     - 114,202
     - 14,228
   * - synth-01b
     - 1cdf46d
     - synthesis, depth 12, area mapping
     - -
     - -
     - -
     - -
     - -
     - 109,468
     - 13,427
   * - synth-01c
     - 1cdf46d
     - synthesis, depth 8
     - -
     - -
     - -
     - -
     - -
     - 100,099
     - 12,456
   * - place-01
     - 1cdf46d
     - placement, depth 12
     - -22.4 / +28.6
     - -330
     - not judged
     - 0
     - -
     - 113,337
     - 15,449
   * - place-02
     - 370018f
     - placement, depth 8
     - 0.0 / -74.3
     - -11,965
     - not judged
     - 0
     - -
     - 101,882
     - 13,913
   * - place-03
     - c3a8d08
     - placement, depth 8
     - +61.4 / +7.4
     - 0
     - not judged
     - 0
     - -
     - 97,793
     - 13,441
   * - place-04
     - 69ad202
     - placement, untimed, scan chains, clock cells at the centre
     - -242.9 / -345.7
     - -278,272
     - not judged
     - -
     - -
     - 103,755
     - 14,067
   * - cts-01
     - b19bb99
     - clock tree, hold repair only
     - -400.2 (worst of both)
     - -404,847
     - -0.6 ps, 6,600 buffers
     - -
     - -
     - 112,252
     - 14,950
   * - route-01
     - 41458b4
     - global route only, twice; detailed routing not started
     - -
     - -
     - -
     - 10 after 30 rounds, 16 after 15
     - -
     - 112,252
     - 14,950
   * - place-05
     - d9b5b0e
     - placement of the frozen RTL (d8c8bdf), untimed
     - -271.3 / -114.5
     - -146,894
     - not judged
     - -
     - -
     - 101,333
     - 13,851
   * - cts-02
     - d9b5b0e
     - clock tree of place-05, hold repair
     - -303.6 (worst of both)
     - -258,410
     - -0.06 ps, 3,178 buffers
     - -
     - -
     - 106,410
     - -
   * - place-06
     - 810bb89
     - timing-driven placement, a pin channel for each write-buffer macro
     - -27.3 / -7.1
     - -766
     - not judged
     - 0 in a trial route
     - -
     - 94,924
     - 13,135
   * - cts-03
     - 0f3b368
     - clock tree of place-06, setup and hold repair
     - +0.9 (worst of both)
     - 0
     - -0.19 ps, 5,096 buffers
     - -
     - -
     - 101,944
     - -
   * - route-02
     - 0f3b368
     - global route of cts-03 and repair on it; detailed route stopped in its third pass
     - -17.7 (worst of both)
     - -35
     - -4.45 ps, 1,049 more buffers
     - 0 after 10 rounds
     - 8,642 in the third pass
     - -
     - -
   * - route-03
     - 72b7461
     - flow4's tree; global route with 0.65/0.5/0.15 layer adjustments, repair on it, detailed route to no
       violations; the routed database was then deleted by the flow's stamps (fixed at f8a3b4f)
     - -25.2 (worst of both, global route)
     - -90
     - -99.1 ps on 19 scan inputs, about 960 more buffers
     - 0 after 15 rounds
     - 0 after 7 passes (2 h 54 min)
     - 103,870
     - -
   * - route-04
     - 72b7461 (ECO 843ed99)
     - route-03's global route routed again (the same route at 12 threads), fill, finish and GDS; a sign-off run cut
       off by a machine restart before its verdict; the ECO's detailed route stopped for lack of memory
     - -63.1 (func SS, extracted)
     - -2,622
     - -102.0 ps at FF in func; 2,223 shift endpoints at FF
     - 0 after 15 rounds
     - 0 after 7 passes; deck: M6.W.2, 29 markers
     - 103,870
     - -
   * - route-05
     - e973169
     - the whole flow from a clean work folder to GDS, and the whole sign-off run with --record
     - -50.7 (func SS, extracted)
     - -3,436
     - -26.3 ps at FF in shift, 925 endpoints behind input ports; 10,420 hold buffers
     - 0
     - 0 after 8 passes; deck: M7.W.3, 30 markers
     - 107,419
     - -
   * - cts-04
     - e4857e4 to 56c9314 (flow6's tree)
     - trials of the clock tree alone on route-05's and route-06's placements, and flow6's timer-balanced tree
       with its repair
     - after the tree -127.3, met after repair (placement estimate)
     - -20,567 before repair
     - -0.34 ps, 9,089 buffers
     - -
     - -
     - 106,565
     - -
   * - route-06
     - 56c9314
     - frozen outline and pin order, one-column grid stacks, tester's delays in the flow, clusters and one latency
       target for the trees, corrected global-route estimate; repaired global route, not routed
     - -17.0 (global route, corrected estimate, 3 endpoints)
     - -33
     - repair still running at -76.3 ps on one scan input, TNS -1.5 ns
     - 0 after 11 rounds
     - -
     - -
     - -
   * - cts-05
     - 888d1a7 (flow7), d371f9f (flow9), 47f3f9b (flow10)
     - trees on route-06's placement: gates at their registers, root buffers, far loads moved, padding behind the
       gates (flow7); every leaf and register-file inverter balanced, tclk at the muxes (flow9); each pin's
       active edge measured as the targets do (flow10)
     - after the tree -278.0 (flow7), -308.7 (flow9), -322.6 (flow10); met after repair (placement estimate)
     - -22,649 (flow7), -25,072 (flow9), -24,832 (flow10) before repair
     - -0.06 ps, 7,604 buffers (flow7); -0.26 ps, 6,051 (flow9); -0.32 ps, 6,548 (flow10)
     - -
     - -
     - 104,570 (flow7), 104,178 (flow9), 104,638 (flow10)
     - -
   * - route-07
     - 888d1a7
     - flow7's global route and its repair; not routed (fclk and tclk skew over 80 ps on the tree)
     - +8.35 (global route, corrected estimate, after repair)
     - 0
     - repair stalled at -14.5 ps on scan inputs (TNS -0.17 ns) and was stopped
     - 0, 37.78% usage
     - -
     - -
     - -
   * - route-08
     - 4851203
     - flow9's global route and its repair; not routed (setup short on the P2 loop, hold repair stopped)
     - -25.45 (global route, corrected estimate, after repair, 4 endpoints)
     - -46
     - repair stalled at -19.8 ps on scan inputs (TNS -95 ps) and was stopped
     - 0, 37.62% usage
     - -
     - -
     - -
   * - route-09
     - 13d77bf
     - flow10's global route and its repair; not routed (setup short on the P2 loop)
     - -11.0 (global route, corrected estimate, after repair, 8 endpoints)
     - -15
     - repair stalled at -25.0 ps on scan inputs (TNS -0.198 ns); its buffer bound stopped the stage (RSZ-0060)
     - 0, 37.60% usage
     - -
     - -
     - -
   * - place-07
     - 83b57f2
     - two placement trials for the P2 loop (a region for the tracker and picker; a stronger timing-driven net weight); no new placement
     - -93.1 (route-06's placement, ideal clocks, the queues' candidates)
     - -10,759
     - not judged
     - -
     - -
     - -
     - -
   * - route-10
     - 1c7593a
     - flow10's global route and its repair to the end, then the detailed route (started with setup 11.0 ps short)
     - -11.0 (global route, corrected estimate, after repair, 3 endpoints)
     - -15
     - met at SS and FF in both modes (+6.66 ps in the flow's view); 2,158 repair and 1,315 chain buffers
     - 0
     - -
     - 109,021
     - -
   * - route-11
     - 190b00f
     - flow10 rebuilt from a clean folder (route-10's global route to the figure), detailed route without violations, extracted; ECO stopped in its detailed route
     - -45.12 (routed and extracted, 60 endpoints, P2 loop)
     - -412
     - -2.16 ps in the flow's view; at FF in both modes met on the sign-off constraints (+0.22 and +5.51 ps)
     - 0
     - 0 (router)
     - 109,021
     - -
   * - route-12
     - 7bd6283
     - flow10 rebuilt (route-11 to the figure), one ECO round routed clean, final report and GDS; sign-off timing and layout checks
     - -26.1 (sign-off, func SS, 18 endpoints, P2 loop)
     - -144
     - shift FF -2.6 ps over 27 endpoints behind dsp_wr_data inputs; every other view met
     - 0
     - 0 (router); sign-off drc met on 77 sampled windows
     - 109,081
     - -
   * - route-13
     - 0e6631b
     - route-12's routed database through three ECO rounds (clean each), final report and GDS; whole sign-off run and release run
     - +11.2 / +19.5 (sign-off, func SS)
     - 0
     - met in both modes at SS, TT and FF, +5.2 ps at FF; 10,931 hold buffers (5.47%)
     - 0
     - 0 (router); sign-off drc met on 77 sampled windows
     - 109,404
     - -
   * - route-14
     - 8a32300
     - route-13's third ECO round resumed: a fourth round moved three far clock sinks (clean route), final report and GDS; whole sign-off run and release run
     - +15.8 / +19.5 (sign-off, func SS)
     - 0
     - met in both modes at SS, TT and FF, +5.2 ps at FF; 10,931 hold buffers (5.47%)
     - 0
     - 0 (router); sign-off drc met
     - 109,404
     - -
   * - route-15
     - 06f04e3
     - ``make signoff`` from a clean checkout, each stage at its fixed thread count: routed database byte for byte route-14's (route-11's), and so were ECO rounds 1 to 3 (route-13's); stopped in round 4 by the session's end
     - -
     - -
     - -
     - 0 (as route-11)
     - 0 (router, as route-11)
     - -
     - -
   * - route-16
     - 9449ee2 to 5a5fc82
     - the repaired RTL from a clean checkout, speed-mapped netlist at 52.9% starting utilization in the frozen core; detailed route clean in 50 min; six ECO rounds (from round 4 each in a process of its own, round 5 moved a clock leaf fed over 114 um); final report and GDS; whole sign-off run SIGNOFF PASS; targets miss mclk and tclk skew (90.42 ps)
     - +6.0 / +15.1 (sign-off, func SS)
     - 0
     - met in both modes at SS, TT and FF, +1.5 ps at shift FF; 10,493 hold buffers (5.18%)
     - 0 (38.71%)
     - 0 (router); sign-off drc met
     - 111,605
     - 14,768.8 (sign-off)
   * - route-17
     - 7f0003a to b204a58
     - the tie-order repair from a clean checkout (the tree stage run twice, first with repeaters beyond 60 um,
       then beyond 100 um); detailed route clean after 14 passes; two ECO rounds; whole sign-off run SIGNOFF PASS;
       clock skew met in every domain (62.87 ps at worst)
     - +5.5 / +10.4 (sign-off, func SS)
     - 0
     - met in both modes at SS, TT and FF, +5.0 ps at FF; 12,602 hold buffers (6.16%)
     - 0 (38.37%)
     - 0 (router); sign-off drc met
     - 113,370
     - 14,911.5 (sign-off)

Each run above has a record of its own name in this folder, with the tool's lines, the diagnosis and a picture
where it was placed.

The CI's own placement (a global placement without timing repair, then legalized) is not a timing run and is not
listed. It reached a legal placement at commit c361629 in 16 minutes on 4 threads, and the floorplan check and
``signoff run --early`` passed on it.
