=====================
Design review results
=====================

The plan was reviewed against the requirements before design work started, by reading only. The reviewers worked
concrete cases through it and reported the faults that they could show. A second review of the plan followed later
and added cases S1 to S5. Each finding changed the plan as shown, and each has a test or run that covers it. Bench
runs are named by their plusargs (for example ``test=reset,reset=mclk``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page-hit RD issued by P2 is still in the candidate register the next cycle. If the queue's gate closes, or
       the entry leaves one cycle late, the same burst issues twice, a slot is written twice and a duplicate WR frees
       its write-buffer slot twice.
     - breaks function
     - P2 clears the granted entry in its own cycle, the candidate register is rewritten every cycle, and the queue
       gate stays open while a candidate is valid. P2 still drops a candidate granted the cycle before.
     - Pipeline model (each burst issued once). Bench: one RD or WR per allocated id, no command on an idle channel.
   * - R2
     - A QoS-3 RD waits out tRCD while younger legal page hits sit behind it. Offering it every cycle and dropping it
       in P2 wastes 16 cycles; filtering P1 on the current state loses a cycle after every RD.
     - breaks function or throughput
     - P1 judges eligibility one cycle ahead. P2 keeps its exact check.
     - ``test=starve`` pick order, ``test=workload`` figure ``hit_read_cycles_per_100_bursts``.
   * - R3
     - A miss then a hit from one port: the hit's data arrives first. A plain written-bursts pointer would let the
       fabric side read the missing slot and return stale data.
     - breaks function
     - Done mask per port and a retire pointer over contiguous done slots, crossed in Gray code. A write burst enters
       its command FIFO only after both rows are written.
     - Message model (read order). Bench reference model on every read, ``test=hazard``, ``test=random``.
   * - R4
     - A two-burst write whose second burst issues first. A response keyed on the last burst leaves early, and a read
       started on it returns old data.
     - minor
     - The response leaves only when the request's WRs, and those of earlier writes of the port, have issued.
     - ``test=hazard`` (cross-port read started by the write response).
   * - R5
     - A burst enters Q0 in the cycle in which P2 issues ACT or PRE to its bank. Compared with the old state, it asks
       for the wrong command for ever and the port stalls.
     - breaks function (hang)
     - Q0 applies the ACT or PRE issued in the same cycle on top of the open-row compare.
     - Pipeline model. ``test=hazard`` bursts entering in ACT, PRE and PREA cycles.
   * - R6
     - A QoS-3 page-hit stream to bank 3 keeps restarting the read-to-precharge window, so a QoS-0 request to another
       row of bank 3 and the refresh of bank 3 wait for the whole stream.
     - breaks function
     - The starvation limit counts entry age in P1 and P2. A tripped limit or a due refresh holds every other command
       to that bank until the held command issues.
     - ``test=starve`` with the bench's refresh-spacing check.
   * - R7
     - An fclk reset one cycle after a WR issues clears the back end before it sends the data, marks an open bank
       closed and lets returning read data land in reused slots.
     - breaks function
     - Tracker, refresh and back end reset only with ``mclk_rst_n``. On an fclk reset the mclk side stops picking,
       sends the data of issued WRs, discards returning reads, then empties and reports drained.
     - ``test=reset,reset=fclk`` with the bench's DRAM protocol checks.
   * - R8
     - An mclk reset 200 ps after an fclk edge. A synchronously reset ready still shows 1, so a command is taken and
       never answered, and leftover write beats are taken as the next write's data.
     - breaks a requirement, corrupts memory
     - Ports close from fclk flops, every accepted request is answered (with the error bit after an mclk reset), and
       leftover beats are discarded. Every gate enable is ORed with its synchronized reset.
     - ``test=reset,reset=mclk`` and ``test=reset,reset=fclk`` with a tag scoreboard.
   * - R9
     - An mclk reset alone returns the mclk copy of tREFI to its default while the register keeps the programmed
       value. An rclk reset during a copy tears it.
     - breaks function
     - Copies reset to defaults and a full copy runs after every reset before ready rises. A copy is atomic.
     - ``test=reset,reset=mclk`` with tREFI programmed, ``test=reset,reset=rclk``, ``test=regs``, four-state reset
       simulation (later stage).
   * - R10
     - Turning the 64x64 macros to put their pins north makes each 28 um wide, so four overflow a 50 um quarter of
       the north edge.
     - blocks sign-off
     - Macros stand upright (R0, or MY for a mirrored twin), the reorder macros at about 12.5 um pitch, pin edges
       facing channels under hard blockages; each write-buffer macro has a 10.8 um channel of its own, since the
       shared 8 um channels overflowed at global route (place-06).
     - The CI floorplan check, ``signoff run --early`` on the placed database, global-route overflow.
   * - R11
     - mclk insertion reaches 366 to 436 ps against 350, and tclk entering at the west spreads about 300 ps.
     - costs skew and insertion targets
     - Muxes and root gates together at the core centre, mclk and tclk side by side at mid-south, budget 25 + 45 +
       50 + 30 + 190 ps.
     - Clock tree at SS and the project's skew and insertion script (``make targets``). In run cts-01 the muxes and
       gates sit at the centre, and the trees missed: insertion 512 to 643 ps and skew up to 185 ps with placement
       parasitics, mostly delay buffers that match the free registers to slow ICGx1 subtrees. Open.
   * - R12
     - Ungated tracker, picker and back-end flops make idle power 19 to 28% of a two-port read run.
     - costs idle-power target
     - Tracker rows and timers gated on activity, back end behind the mclk gates, full load measured with all four
       ports, Vt swap by slack.
     - Idle-power script at SS on the ``test=workload`` phases (``make idle-power``). On route-03's global route,
       with placement parasitics, idle standard-cell power was 12.97% of full load (an estimate). Not yet run on a
       routed database with extracted parasitics. Open.
   * - R13
     - The P2 budget of 1,076 ps ignored clock-to-output, setup and OCV, which leave about 910 ps for about 21 LVT
       levels.
     - minor
     - Budget of 910 ps. Per-bank legality is registered one cycle ahead, so P2 is a select, a pick and the update.
     - Placed timing at SS with scan flops, gates, OCV and uncertainty; worst P2 path in the run record. Met with
       116 ps to spare in place-03; missed by 89 ps in the untimed placement of place-04. Open.
   * - S1
     - A starved WR to an open bank waits behind page-hit RDs to other banks every two cycles, because each RD
       restarts the read-to-write turnaround, so the WR is never legal in the next cycle.
     - breaks function
     - While a starved entry's column command is blocked by the turnaround, column commands of the opposite
       direction are held back on every bank.
     - ``test=starve`` (starved CPU write behind high-class reads), pipeline model direction hold.
   * - S2
     - An mclk reset 300 ps before an fclk edge clears the peer-run flag asynchronously and drops cmd_ready inside
       the cycle, so the initiator sees the command sent and the block does not.
     - breaks function
     - The mclk state reaches fclk through a synchronizer and the ports close from fclk flops. Requests accepted in
       the meantime are answered with the error bit.
     - ``test=reset,reset=mclk`` with the reset edge mid-cycle while valid is held, tag scoreboard.
   * - S3
     - ANDing every valid with both run flags stops write data and refresh on the back end during an fclk reset, and
       blocks the error answers during an mclk reset.
     - breaks function, loses DRAM contents
     - Back-end valids follow the mclk side alone. On the initiator ports the peer state closes only cmd_ready.
     - ``test=reset,reset=fclk`` (WR data and refresh spacing across the reset), ``test=reset,reset=mclk``.
   * - S4
     - After an mclk reset the tracker starts with all banks closed while the DRAM still has rows open, so the next
       ACT to such a bank is illegal.
     - breaks function
     - After an mclk reset and the register copy, the block waits as many cycles as the largest timing field,
       discarding read data, issues PREA and waits ``t_rpab`` before any ACT.
     - ``test=reset,reset=mclk`` with a DRAM model that keeps its rows open through the reset.
   * - S5
     - An enable of the tracker's clock gate taken from the P2 grant must arrive about 190 ps before the leaf edge,
       which leaves about 720 ps for P2.
     - costs the P2 budget
     - The gate enable comes from registered signals (P1 candidate valid, maintenance pending, timer running). The P2
       grant is only a data enable at the flops.
     - Placed timing at SS, ``flow/report_paths.tcl``: the tracker gate's enable must have more than 190 ps of slack
       with ideal clocks (341 ps in place-02, 350 ps in place-03). Bench runs with the gate in place.
