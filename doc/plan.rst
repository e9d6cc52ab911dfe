=========================
Ootype-MSCH specification
=========================

Ootype-MSCH is the scheduler front end of one 32-bit LPDDR5X-7200 channel in a video SoC. Four initiators (video
decoder, display, GPU and CPU cluster) hand it 2-D block requests on the fabric clock. It cuts them into 64-byte
bursts, queues them per port and issues one DRAM command per memory-clock cycle to the controller's timing engine,
choosing between ports by QoS class, then page hits, then age. Write data waits in a shared write buffer until its WR
command issues, and read data comes back through a reorder buffer per port, so each initiator sees its reads in
request order. The block is built flat in ASAP7 as one level, ``msch``, of about 50,000 placed cells and 21 SRAM
macros.

The ports, protocols and registers are specified in *Ootype-MSCH ports and registers*. This document describes how
the block works inside, how it is clocked, reset and tested, and how it is laid out, and derives the sizes and
margins that the implementation is held to.

.. contents::
   :local:
   :depth: 1

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Logic
   * - ``mclk``
     - 900 MHz
     - 1.111 ns
     - DRAM PLL (7,200 MT/s times 32 bits over 256 bits)
     - queues, bank tracker, picker, back end, buffer back-end sides
   * - ``fclk``
     - 800 MHz
     - 1.25 ns
     - SoC fabric, asynchronous to ``mclk``
     - initiator ports, unrollers, buffer fabric sides
   * - ``rclk``
     - 100 MHz
     - 10 ns
     - register bus, asynchronous to both
     - registers
   * - ``tclk``
     - 100 MHz
     - 10 ns
     - tester, scan shift only
     - every flop in test mode

With ``mclk`` equal to the LPDDR5X command clock, one 256-bit beat a cycle is the full data rate of the channel, and
a 64-byte burst (BL16 on 32 bits) takes two cycles. Two or more ports streaming page-hit reads therefore need one RD
every two ``mclk`` cycles, which is the throughput target (at most 200 cycles per 100 bursts), whatever the classes
of the requests, with the controller returning read data in RD order at a fixed latency and ``P_rd_ready`` held high.

Data flow
=========

A request is taken by its port's intake register. The unroller of that port walks the 2-D block one burst per
``fclk`` cycle and writes each burst into the port's command FIFO, an asynchronous FIFO of eight words with Gray
pointers. For a read burst the unroller first takes the next reorder slot of the port. For a write burst it waits until
both data beats of the burst are in a write-buffer slot, and gives the burst the port's next write sequence number.

On the ``mclk`` side each burst enters its port's queue and waits there until the picker issues its command, or its
series of commands (PRE, ACT, then RD or WR). An issued RD is answered by the controller with two beats tagged with
the port and reorder slot. The back end writes them into that port's reorder buffer and marks the slot done. The
reorder buffer's retire pointer moves over contiguous done slots only and crosses into ``fclk`` in Gray code, so the
port reads slots out in order and never reads one that is still being written. An issued WR makes the back end read
the burst's two rows from the write buffer and send them ``t_wdata`` cycles later. The write buffer then returns the
slot to the shared free list, and the WR marks the port's write sequence number done. A write response leaves when the
write retire pointer has passed the last burst of the request.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``msch_port`` (x4)
     - fclk
     - Port registers, command intake, request tracking, write-data intake, read-data and write-response return,
       error answers after an mclk reset
   * - ``msch_unroller`` (x4)
     - fclk
     - 2-D burst unroller, reorder-slot and write-sequence allocation, class force
   * - ``msch_async_fifo`` (x4)
     - fclk to mclk
     - Burst commands into each port's queue (Gray pointers, flop storage, depth 8)
   * - ``msch_queue`` (x4)
     - mclk
     - ``QUEUE_DEPTH`` entries of bank, row, column, class, age, slot and sequence; row-hit flag; same-address
       blocking; P1 pick
   * - ``msch_bank_tracker``
     - mclk
     - Open row and timers of 16 banks, tRRD, four-activate window, turnaround, refresh interval, per-bank legality
       one cycle ahead
   * - ``msch_picker``
     - mclk
     - P2 pick among four port candidates and the maintenance request, holds, issue register, reset recovery
   * - ``msch_write_buffer``
     - fclk in, mclk out
     - 64 burst slots shared by all ports, free list, write arbiter
   * - ``msch_rob`` (x4)
     - mclk in, fclk out
     - 32 burst slots per port, done mask and in-order retire pointer
   * - ``msch_backend``
     - mclk
     - Back-end registers, write-data sequencing, read-data steering, write-done masks, fclk-reset drain
   * - ``msch_regs``
     - rclk
     - Registers and their atomic copy into mclk and fclk

The sizing parameter is ``QUEUE_DEPTH`` on ``msch``. Its choice is recorded under `Size`_.

Scheduling pipeline
===================

A burst goes through three ``mclk`` stages.

Q0
  The burst is written into a free entry of its port's queue. Its row-hit flag compares its row with the bank's open
  row, with any ACT, PRE or PREA that P2 issues in the same cycle applied on top. Without that bypass a burst that
  arrives in the cycle of an ACT to its row would keep asking for the ACT, which P2 drops for ever. From then on the
  flag follows the tracker's ACT and PRE broadcasts.

P1
  Each queue picks its oldest eligible entry, with starved entries first, and registers it with its next command (ACT
  when the bank is closed, RD or WR on a hit, PRE when another row is open). An entry is eligible when its command
  will be legal in the next cycle, judged from the bank timers one cycle ahead, so a blocked old entry never hides a
  legal young one. An entry also waits while an older entry of its port has the same bank, row and column, which keeps
  same-address order within a port. A PRE that would close a row with page hits of its own queue waiting gives way to
  younger entries. Class and page hits are not ranked within a port, because a port's reads return and its writes are
  answered in request order, so a younger burst that goes first only fills the reorder buffer behind the older one,
  and with two ports in that state no RD issues until the older burst's data has returned.

P2
  The picker checks the four candidates and the maintenance request against the current bank state, picks one,
  writes the issue register and updates the bank state and the granted queue entry, all in one cycle. This is the
  only loop held to one cycle: a later update would let the next pick use stale bank timing.

A P1 candidate is one cycle old when P2 sees it. P2 drops a candidate whose entry it granted in the previous cycle,
or whose command the current state no longer allows. That costs a slot and never a wrong command. The per-bank
legality of each command is kept in registers computed one cycle ahead, and the command issued in the previous
cycle is applied on top as a mask from the issue register. Every timing value is at least 2, so that mask is all that
the one-cycle gap needs. P2 is then a 16-way select, a five-way pick and the update.

The candidate register is rewritten every cycle and the queue's clock gate stays open while a candidate is valid, so
a granted entry is never offered again.

An idle-channel page hit takes Q0, P1 and P2 and is then shown on ``be_cmd_*`` from the issue register, 3 of the 6
cycles allowed from queue entry.

Holds
-----

Every entry has an age counter that ticks every 16 ``mclk`` cycles. When an entry's age passes its port's starvation
limit it ranks first in P1 and P2, and a bank hold masks every other command to its bank until it has issued. A
stream of page hits from a higher class therefore cannot hold off a precharge for ever.

The bank hold alone does not free a starved column command. Each RD restarts the read-to-write turnaround on every
bank, so with RDs every two cycles a starved WR is never legal in the next cycle. While a starved entry's RD or WR is
blocked by the turnaround, a direction hold therefore masks column commands of the opposite direction on all banks
until it has issued.

A due refresh holds every other command to the banks that it refreshes (all banks for an all-bank refresh). The
maintenance request then precharges the open banks and issues the refresh.

Refresh and page policy
-----------------------

The refresh-interval counter runs free, so an idle channel keeps refreshing. Pending refreshes are counted, so a
refresh that waits is never lost. In all-bank mode the maintenance request issues PREA when any bank is open and then
REFAB. In per-bank mode it refreshes banks 0 to 15 in turn with REFPB.

With ``PAGE.close_page`` set, the maintenance request also precharges an open bank for which no waiting burst is a
page hit, in a cycle in which no port candidate issues and no refresh waits.

Write order, read return order and the P1/P2 pipeline are model-checked in Murphi (``make model``). The models,
what they leave out, the rules they settled and how far the RTL follows them are described in *Protocol models*.

Memories
========

All 21 macros are the kit's two-clock register files behind the wrappers ``msch_sram_128x64`` and
``msch_sram_64x64``. Their behavioural models carry the LEF's pins.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - write-buffer data
     - fakeregfile_128x64
     - 4
     - 128 rows of 256 bits, two rows a burst, written on fclk, read on mclk
   * - write-buffer strobes
     - fakeregfile_128x64
     - 1
     - 32 strobes a row in bits 31:0
   * - reorder buffers
     - fakeregfile_64x64
     - 16
     - four per port, 64 rows of 256 bits, written on mclk, read on fclk

Each macro is clocked on the falling edge of its clock, by an inverter in the wrapper after the clock gate. A flop to
macro path then has half a period of hold margin, which covers the macro's 50 ps hold requirement at every corner
without hold buffers on the 256-bit buses. The price is half a period for the paths into and out of each macro (see
`Timing budget`_). Write masks are tied high, because the strobes live in the fifth macro.

A write burst enters its command FIFO only after both of its rows are written, so the FIFO's Gray pointer also covers
its write-buffer slot. Reorder slots fill out of order, so the ``mclk`` side keeps a done mask per port and advances
the retire pointer over contiguous done slots only.

Clocks, resets and test
=======================

Each functional clock passes a ``msch_clock_mux`` that selects ``tclk`` when ``test_mode`` is high. The three muxes and
the root clock gates sit together at the core centre, so ``tclk`` reaches every tree with the same delay and each tree
is built from the centre. ``mclk`` and ``tclk`` enter side by side at mid-south, ``fclk`` at mid-north and ``rclk`` on
the west edge.

.. list-table:: Insertion budget per domain
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - pin buffer
     - 25
   * - trunk to the centre
     - 45
   * - clock mux
     - 50
   * - root gate
     - 30
   * - tree below the gate
     - 190
   * - total
     - 340, against 350

The ``rclk`` tree gets the same latency target as the others, so that the ``tclk`` tree of the shift mode, which is the
three trees behind their muxes, stays within the 80 ps skew limit. The flow sets that target with the timer after the
tree is built (``flow/clock_balance.tcl``): every point of the trees that drives registers or register files itself
(a leaf buffer, a register file's clock inverter, a gate without buffers below it) is brought to the latest middle of
all points' register arrivals, and ``tclk``'s arrival through the three muxes to one target at the muxes' ``tclk``
inputs. The padding is planned before it goes in: what every point below a trunk buffer needs goes once at that
buffer, and what every point below a clock gate needs goes behind the gate, where it toggles only while the gate is
open, so that idle power stays within its 15%. A BUFx12f stands beside each clock port and at each mux output, put in
after the tree builder (``flow/clock_roots.tcl``), and each load more than 60 um from its driver moves to the nearest
driver of its level (``flow/clock_reparent.tcl``), since the builder's H-tree hands loads to branches by count. Every
gate whose registers' middle lies more than 60 um away, such as the register copies' gates at the west edge and the
reorder buffers' write-clock gates, stands at its registers and not in the centre cluster, and the flow clusters the
registers of every gate with fewer than 200 of them itself (``flow/clock_clusters.tcl``), since the tree builder
leaves those nets unclustered. The padding behind a gate makes its clock pin earlier by as much, which the gate's
enable path pays for; the timing repair after the tree meets those enables (run cts-05).

Clock gates (``msch_clock_gate`` on ICGx4) sit near each root: one per port slice in ``fclk``, and one per queue,
write-buffer side, reorder side and the back end in ``mclk``, with ``scan_en`` on the test enable. The bank tracker's
rows and timers have their own gate. Its enable must not come from the P2 grant: the gate sits near the root with up
to 190 ps of tree after it, so an enable computed by P2 would leave about 720 ps of the 910 ps P2 budget. The enable
is therefore made from registered signals known early in the cycle (any P1 candidate valid, maintenance pending, any
timer running), and the P2 grant is only a data enable at the flops. Only the refresh-interval counter, the
synchronizers and the register copies' capture logic run free. Every gate enable is ORed with its domain's
synchronized reset, so the flops behind a gate see the reset. Each gate drives a long wire from the centre to its
tree's first buffer, which is why it is the x4 cell: in the first clock tree (run cts-01) an ICGx1 gave 321 ps of
slew and 132 ps of delay into 20.6 fF.

Resets
------

Each reset is synchronized in its own domain (asynchronous assertion, synchronous release). Functional flops have
synchronous resets or none, because no ASAP7 scan flop has an asynchronous reset. Only the reset synchronizers use
DFFASRHQNx1, outside the scan chains.

A domain's own reset closes its ports at once, because every valid and ready output is ANDed with a synchronized
reset of its own: one synchronizer for each initiator port, one for the back end and one for the register port, all
fed from the raw reset like the domain's. The domain's synchronizer itself drives the synchronous reset of thousands
of flops, and gating the outputs with it put the gate eight buffers deep and missed the output budgets by up to
388 ps (runs place-04 and cts-01). Data outputs are not gated, since they count only while their valid is high. A peer domain's reset must not reach a port asynchronously: an ``mclk`` reset that dropped
``P_cmd_ready`` 300 ps before an ``fclk`` edge would let the initiator, whose input path takes up to 560 ps, see the
command as sent while the block did not take it. The ``mclk`` side's running state therefore crosses into ``fclk``
through a synchronizer, and the ports close from ``fclk`` flops. Commands accepted in the few cycles before they
close are answered with the error bit like every other outstanding request.

The back-end valids follow the ``mclk`` side's own state alone. Gating them with the ``fclk`` state as well would stop
the data of already issued WRs and the refreshes during an ``fclk`` reset. On the initiator ports the peer state closes
only ``P_cmd_ready``. Write-data intake, read data and write responses follow the ``fclk`` side, which needs them to
answer outstanding requests after an ``mclk`` reset.

After its own reset the ``mclk`` side knows nothing of the DRAM's open rows, while the DRAM, whose controller is not
reset with this block, may still have rows open and a burst in flight. The picker therefore waits for the register
copy, scans the fourteen timing fields one a cycle and waits the largest (a refresh, a write recovery or a
four-activate window may have started just before the reset) while the back end discards returning read data,
issues PREA and reports the ``mclk`` side running ``t_rpab`` - 1 cycles later. The ports open at the following
``fclk`` edges, and the tracker holds the first ACT until ``t_rpab`` has passed.

After an ``fclk`` reset the ``mclk`` side stops taking candidates from the queues, keeps refresh going, sends the data
of every WR already issued and discards read data that returns. Once nothing is outstanding it clears the queues,
FIFO read sides and buffer state and reports drained, and the ports open after that. The ``fclk`` side holds its
reset request until the ``mclk`` side has echoed it, because a short reset leaves the synchronized ``fclk`` reset low
for only one or two ``fclk`` cycles, which a slower ``mclk`` can miss.

Registers and their copies
--------------------------

The registers live in ``rclk``. The data domains work from copies that a handshake brings over in one piece: the
``rclk`` side holds a snapshot stable through a four-phase handshake whose synchronized request tells the other domain
to capture it. A copy runs after every register write and after a reset of any domain, and a data domain's ports open
only once it holds a copy. A copy is therefore all old or all new, and an ``mclk`` reset alone cannot leave the
``mclk`` copy at its defaults while the register holds a programmed value. The ``rclk`` side also keeps a busy flag
from a write's acknowledge until both domains hold it, and the ports do not open while it is set, so a write made
during a reset is in force when the ports open.

Test
----

In test mode every flop runs on ``tclk``. Sixteen chains are stitched by placement in the flow, with a lockup latch
where a chain changes clock tree, and no chain ends on a synchronizer's first stage. The scan ports stand in the RTL
with ``scan_out`` tied low until stitching.

Floorplan
=========

The core is a rectangle of aspect ratio 1.6, long edges north and south, at 52% utilization of cells and macros.
At ``QUEUE_DEPTH`` 8 the cells of the synthesized netlist with scan flops take about 12,900 um2 and the macros
5,150 um2 (16 of 8.36 x 28.0 um and 5 of 8.36 x 33.6 um), so the core needs about 34,700 um2. The height is the
square root of that over 1.6, rounded to whole pairs of 0.27 um rows, and the width 1.6 times the height, rounded to
1.08 um. That gives a core of 235.44 x 147.42 um, and with a margin of 2.16 um on each side a die of 239.76 x
151.74 um (36,381 um2). The outline was frozen at these figures at RTL freeze, so that pins, macros, the grid and the
bumps stay where they are. ``flow/floorplan.tcl`` sets it and computes the 52% rule again as a check, which stops
the floorplan when the netlist would need a larger core. The first estimate of about 200 x 125 um assumed 50,000
cells. The design has about twice that (see `Size`_), so the planned size follows the design's own count, with its
function unchanged.

Each port owns a quarter of the north edge, with its port registers, unroller and command FIFO in a band under its
pins, 18% of the core height deep. Its four reorder macros stand upright in a row below that band, in two facing
pairs at a pitch of 12.5 um, and read data goes north over them on M5 and M7. The queues, picker and bank tracker take the centre. The write-buffer macros stand in a row flush with the south
core edge at the centre, with the back-end registers on both sides. The register port and the test pins are on the
west edge.

The macros keep their pins on a vertical edge, so they stand upright (R0, or MY for a mirrored twin) and are never
turned: a 64x64 macro turned to put its pins north would be 28 um wide, and four would not fit in a 50 um quarter of
the north edge. Each pin edge faces a channel under a hard placement blockage, and signals cross the macros on M5 to
M7. In the reorder row a mirrored pair shares a channel of about 7.7 um. Each write-buffer macro stands R0 with a
channel of 10.8 um of its own, because a 128x64 macro has 212 pins: two of them facing one 8 um channel gave 424
pins that the channel's vertical tracks could not carry out, and the global route overflowed there (runs place-05
and place-06). Rows end 5.4 um from a macro, so no channel holds a row.

Pin budget
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Average pitch
   * - north
     - four initiator ports of 656 pins, each in its own quarter of the edge, ``fclk`` and ``fclk_rst_n`` at
       mid-north
     - 2,626
     - 92 nm, alternating M5 (48 nm pitch) and M7 (64 nm), so about 184 nm on each layer
   * - south
     - back-end commands and write data west of the write-buffer row, read data east of it, ``mclk`` and ``tclk``
       together at mid-south, ``mclk_rst_n``
     - 595
     - 270 to 330 nm, alternating M5 and M7
   * - west
     - register port (83), ``rclk``, ``rclk_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, below
       the reorder row
     - 119
     - 0.8 um on M4 and M6

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, via stacks to horizontal M8 and vertical M9 straps no more than
35 um apart, and a macro grid on M5 over each macro's M4 rails, with several cuts at each via so that the 4.8 mA of a
macro (3 mW at 0.63 V) has a low-resistance path. Taps follow the 30 um rule, including the short rows beside the
macros.

The static drop is held to 3% of 0.63 V, 18.9 mV per rail, from the bumps down, since the block is one flat level
and takes the whole limit. The macros draw 100 mA (76 mA in the reorder row), and the cells about 55 mA at full load
(five times the tool's default activity), about 155 mA per rail. The block is fed from a flip-chip array with each
net's bumps 50 um apart. The budget is 0.5% for the M8/M9 mesh, 1% for the path into the macros, 0.5% for the M7
feeders and the rails, and 1% in reserve for the workload's activity. The straps are 1.6 um wide on M8 and M9, 8 um
apart per net, the M7 feeders 0.16 um, and the macro straps on M5 0.216 um, a pair every 4.32 um, so that every macro
has two straps of each net. Each strap's via stack to M8 cuts M6, the only horizontal routing layer over a macro,
which is why the straps are no denser. A stack is one column of at most six cuts: across the whole 1.6 um M8 strap
its M6 pad would be 1.574 um tall, and M6 is at most 640 nm wide by the deck (run route-04), while two columns leave
M7 pads 0.192 um wide, which the deck forbids in a pad shorter than 641 nm (run route-05).

Timing budget
=============

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS with 5% OCV
   * - P2 pick and bank-state update
     - 1,111 less 35 uncertainty, 80 clock-to-output of a scan flop, 30 setup and 55 OCV: about 910 ps of logic and
       wire
   * - initiator ports
     - 560 ps outside, about 600 ps inside to a flop at the pin band
   * - back end
     - 440 ps outside, about 600 ps inside
   * - flop to macro input
     - half a period: 555 ps in mclk, 625 ps in fclk
   * - macro read to flop
     - half a period less 240 ps of access (218 ps typical view plus the 10% derate): 315 ps in mclk, 385 ps in fclk
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` of the faster period, with ``set_false_path -hold``

Skew is used on purpose on the P2 loop, at its capture registers only and only in the ECO on the routed design
(``flow/useful_skew.tcl``). After the setup repair, a register whose data input still misses setup gets one or two
BUFx2 on its clock pin when every path it launches and every input but its clock keep 2 ps of slack after the
buffers' cost at 25 ps each (the worst case at SS). Hold is checked there on the flow's constraints, which hold both
modes, and again by the ECO's hold repair after it, by the sign-off's hold check at FF in both modes, and by the
skew and insertion targets per domain on the final database. The buffers are named ``eco_skew_*``; they are clock
buffers, not hold buffers. On route-11's global route (run route-11) the three endpoints that the repair left
(``candidate`` registers of queue 2, -11.0, -3.1 and -1.1 ps) each took one buffer and met setup in a trial on a copy of that database; the step has not yet reached a
routed result.

Vt use starts with LVT, keeps RVT for hold and idle paths and uses SLVT only where setup demands it, below 32% of
cells. Cells outside the P2 loop are swapped to higher Vt by slack, because leakage at SS and 100 C is several times
that at TT and sets the floor of idle power.

Size
====

The first synthesis of the full design (Yosys with ABC at the slow corner, LVT, RVT and SLVT, flat) gave these counts.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um2, macros included)
   * - 12
     - 114,202
     - 17,264
     - 19,273
   * - 8
     - 100,099
     - 15,924
     - 17,501

Each queue entry costs about 280 cells over the four ports, so the depth alone moves the count by about 14,000 cells
between 8 and 12, and no depth within 8 to 16 comes near the 50,000 cells of the first estimate. The rest of the count
is the data path: about 16,000 flip-flops (port intake and beat buffers, command FIFOs, reorder and write-buffer
registers, the back end's write queue, bank timers), an inverter on most of them because the kit's flip-flops have only
an inverted output, and about 11,000 enable multiplexers. ``QUEUE_DEPTH`` is therefore set to 8, the depth nearest the
estimate. Eight entries still cover the sustained page-hit stream, which needs one RD from each of two ports every
four cycles.

The outline follows this count. At 52% starting utilization the core is 235.44 x 147.42 um, against the 200 x 125 um
that 50,000 cells would have needed, and that outline was frozen at RTL freeze (see `Floorplan`_).
