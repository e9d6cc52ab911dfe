=================
Protocol models
=================

Two protocols of the block are easy to get wrong and hard to cover by simulation: the ownership and ordering rules of
the write buffer, reorder buffers and write responses, and the P1/P2 pipeline that reads the bank table and writes it
one cycle later. We model both in Murphi at the smallest size at which requests collide, and check them with rumur
(Debian package ``rumur``) before and beside the RTL. ``make model`` runs them. It installs nothing, stops at once
when rumur is missing and is not part of CI.

The models are ``model/msch_messages.m`` (the buffer protocol, as messages between independent agents) and
``model/msch_pipeline.m`` (the scheduler, one rule per ``mclk`` cycle). Each design rule that a model had to settle is
a constant in the model, so the rule can be turned off to show what it prevents. ``model/run_model.sh`` builds the
verifier (C compiled with ``-O2 -mcx16``, two threads), runs it under a time-out and passes only on rumur's own
"No error found" and state count. A broken variant passes only when it fails with the expected error.

Results
=======

Runs of ``make model`` on the shared build machine, two threads each. Run times vary by about a factor of two with the
load of the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``msch_messages``
     - 2 ports, 2 addresses, up to 3 requests and 5 bursts between quiet points
     - 851,346
     - 2,683,840
     - 25
     - pass
   * - ``msch_messages_resets``
     - as above with resets, up to 2 requests and 3 bursts
     - 1,160,283
     - 3,958,517
     - 18
     - pass
   * - ``msch_pipeline``
     - 2 ports (2 and 1 entries), 2 banks, 2 rows, bound 33 cycles
     - 936,821
     - 4,582,190
     - 80
     - pass

Each broken variant is a case file in ``tests/cases`` (``model_*.case``). ``make model`` runs the five quick ones as
the self-test of the checks, ``make model-variants`` runs all of them (about ten minutes). The pipeline variants that
break the bound need about a million states before the wait passes 33 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule turned off
     - Error found
   * - ``model_messages_count_at_response``
     - write sequence numbers counted off at the response
     - deadlock
   * - ``model_messages_reset_pointers``
     - crossing registers kept through a one-domain reset
     - command FIFO read of an empty entry
   * - ``model_messages_done_at_issue``
     - WR done only when its data has left
     - an answered write lost its data in an mclk reset
   * - ``model_pipeline_r1_gate``
     - queue gate open while a candidate is valid (design review R1)
     - burst issued twice
   * - ``model_pipeline_r5_bypass``
     - same-cycle ACT and PRE applied in Q0 (design review R5)
     - row-hit flags match the bank table
   * - ``model_pipeline_direction_hold``
     - direction hold (design review S1)
     - starved entry not issued within the bound
   * - ``model_pipeline_hold_owner``
     - one owner per bank hold
     - starved entry not issued within the bound
   * - ``model_pipeline_refresh_first``
     - bank holds never mask refresh commands
     - starved entry not issued within the bound
   * - ``model_pipeline_fair_starved``
     - round robin among starved candidates and for the hold hand-over
     - starved entry not issued within the bound

With the queue's gate allowed to close while a candidate is valid, the pipeline model finds design review R1 in
eight cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 1
     - A page-miss RD to bank 1 row 1 enters the queue of port 1, and a refresh falls due.
   * - 2 to 5
     - REFAB issues, then ACT 1/1. The entry's hit flag follows the ACT, and P1 offers the RD.
   * - 6
     - P2 issues the RD and the entry leaves the queue. P1, which does not see that grant, registers the RD again.
   * - 7
     - P2 drops the candidate, granted in the cycle before. The queue is empty, so its gate closes and the candidate
       register keeps the RD.
   * - 8
     - P2 issues the RD a second time: burst issued twice.

Without the bypass in Q0 (design review R5), a burst to bank 1 row 1 that enters Q0 in the cycle in which P2 issues
ACT 1/1 gets a clear hit flag although its row is now open, which the flag check catches in the third cycle. With
that check removed the model still finds the hang: a burst that enters in the cycle of a refresh's PREA keeps a set
hit flag for its closed bank, asks for an RD that is never legal, and breaks the 33-cycle bound.

Buffer protocol model
=====================

Two ports send read and write requests of one or two bursts to two burst addresses (a two-burst request may hit the
same address twice, as a zero stride does). Every step that crosses between units is a rule of its own, and the
rules fire in any order, so every interleaving of the two clock domains is covered:

* command intake, and write data taken into a write-buffer slot from the shared free list, with a write sequence
  number,
* the unroller, which gives a read its reorder slot in ring order and pairs a write burst with its filled slot, and
  writes the burst into the command FIFO,
* the queue intake and a scheduler that issues any queued burst in any order, except that a burst waits for an older
  burst of its port to the same address,
* read data that returns from the controller in any order and sets the done bit of its reorder slot, and the retire
  pointer over contiguous done slots,
* the back end that reads a written slot after its WR and toggles the slot's free bit,
* the fabric side, which sends read data up to the retire pointer, counts the write retire pointer off against its
  write requests and answers them in order.

Write data is named after the write burst that produced it, so every read can be checked. A read may return the last
write of its own port accepted before it, or a write of another port that is not older than that port's writes
answered before the read was accepted. The model checks:

* each burst is issued once, and a WR reads the slot that holds its own data,
* no write-buffer slot, reorder slot, sequence number or RD id is in use twice,
* every read returns data allowed by the ordering rules above, reads return in request order, and read data is sent
  only after the retire pointer has passed its slot,
* a write response leaves only after every WR of the request (and of the port's earlier writes) has issued,
* a message that arrives where the receiving state does not expect it, for example read data for a slot whose done bit
  is set, or a free toggle for a slot that is not allocated, is an error.

A round ends when every request is answered and every crossing shows its source value. The rings and toggles then
hold no information, so the model starts again from the reset state. Every rule except the one that starts a round
moves a burst, a pointer or an answer forward, so the only cycles of the state graph pass through a quiet point. rumur's
check for states without any enabled rule therefore also shows that every request is answered.

Sizes and what the model leaves out
-----------------------------------

The model has two reorder slots and two sequence numbers per port, two write-buffer slots for both ports, a queue of
two entries and a FIFO of one. Up to five bursts between quiet points make each ring wrap. Left out are the DRAM
timing (the scheduler may issue any burst at any time), the two beats of a burst (both rows of a slot are written in
one step, as no other unit sees a half-written slot), tags, strobes, capacity limits above the ring sizes and the
register copies. Without resets a synchronized pointer only delays its user, so the normal run lets every crossing
follow its source at once. The reset run keeps each crossing as a separate, lagging step.

Resets
------

The reset run adds one ``mclk`` or one ``fclk`` reset between quiet points, at any point of the traffic, with the
behaviour of the reset table in *Ootype-MSCH ports and registers*. The model relies on one timing fact: the ``mclk``
recovery (register copy, ``t_wrp``, PREA, ``t_rpab``) and the register copy after an ``fclk`` reset last much longer
than a synchronizer, so every crossing shows its source value before they end. The reset's own start has no such
margin, and the model lets the crossings change in any order there.

Decisions
---------

The model settled four rules that the implementation must follow.

Write responses count retired WRs. The fabric side counts the write retire pointer off against its write requests as
the pointer moves, marks a request complete when its last burst is counted, and frees sequence numbers by that count.
Sequence numbers must not be freed by the retire pointer alone while responses are compared with it later: if the
initiator holds off ``P_wresp_ready``, the pointer laps the ring and no response is ever sent. Counting also handles a
request longer than the 32 sequence numbers, whose last burst number recurs.

A WR is done when its data has left. The write-done bit of a sequence number is set when the back end has read the
slot's second row for ``be_wr``, not when the WR command issues. Otherwise a response can leave within the ``t_wdata``
cycles before the data, and an ``mclk`` reset in that window loses the data of an answered write.

A one-domain reset keeps the crossing registers. Neither domain clears, on its own reset, the registers that the
other samples: the command FIFO pointers, the reorder and write retire pointers and the free toggles. Both clear only
at power-on, when all resets are asserted together. The restarting side clears the state behind them (queues, done
masks, the back end), and drops every burst that it finds in the command FIFO until the other side is up again. The
other side stops using the crossings while the peer is down and, when it opens again, takes its own counters from
them (read counter and read-out pointer from the retire pointer, write counter from the write retire pointer,
allocation toggles from the free toggles).

Opening after a reset is a handshake. After an ``fclk`` reset the ports open only when the ``fclk`` side sees its
command FIFOs empty (every old burst read or dropped), the ``mclk`` side reports drained, and the ``mclk`` side has
seen the ``fclk`` side up again and stopped dropping. After an ``mclk`` reset the ``mclk`` side reports running only
once its command FIFOs are empty and the ports have closed.

A write cut short by a reset leaves its bursts undefined in the DRAM: a later read of them may return anything. The
interface specification does not say so yet.

Scheduler pipeline model
========================

Each rule is one ``mclk`` cycle. It reads every register as it stands at the start of the cycle and writes its value
at the end, as the RTL does. The inputs of a cycle are chosen freely: at most one burst enters a queue, one entry of
one port may pass its starvation limit, and a refresh may fall due.

The model holds every table of the pipeline:

* two queues (two entries for port 0, one for port 1) with bank, row, direction, row-hit flag, starved flag and age
  order,
* the P1 candidate register of each port and the issue register,
* the bank table with the open row and three abstract timers per bank (ACT, column, precharge), and the shared tRRD,
  tCCD and turnaround timers,
* the legality registers computed one cycle ahead,
* the bank holds and the refresh request.

* Q0 writes an arriving burst into a free entry chosen by the registered valid bits. Its hit flag compares with the
  bank table after the command that P2 issues in the same cycle (design review R5).
* P1 picks per queue among entries whose command is legal in the next cycle, judged from the timers one cycle ahead,
  that no older entry of the port blocks (same bank and row) and that no hold masks. Starved entries come first. A PRE
  that would close a row on which page hits of the same queue wait comes after the other entries, and age decides the
  rest. It does not see the grant of its own cycle, so its candidate is one cycle stale.
* P2 takes the refresh request first, then starved candidates, then port 0 before port 1 (port 0 is the higher
  class). It drops a candidate whose entry it granted in the previous cycle, whose command the legality registers or
  the issue-register mask forbid, or which a hold masks. The grant updates the bank table, the hit flags and the
  granted entry in the same cycle.

Timing values are 2 cycles, the smallest allowed, so the one-cycle mask of the issue register is tested at its limit.
The turnarounds are 3 cycles, longer than tCCD, so reads every two cycles can lock out a write. The model checks:

* every command is legal against the bank table, and every RD and WR goes to the open row,
* each burst is issued once (design review R1),
* every row-hit flag matches the bank table,
* a starved entry issues within 33 cycles of passing its limit.

Any entry may pass its limit in any cycle, in age order within its port, which covers every limit setting. The wait
of one starved entry at a time is counted, and any entry can be the one. A refresh may fall due at any time before
the counted entry starts to wait (the refresh interval is far longer than the bound). A queue entry that can never
issue would pass its limit and break the bound, so the bound also shows that nothing deadlocks.

The bound of 33 cycles holds, and with 32 the model finds a longer wait. The long waits come from turns: both ports keep
producing starved entries for the same banks, a refresh falls due as the counted entry starts to wait, and starved
entries of both ports take turns at each bank and at P2.

Sizes and what the model leaves out
-----------------------------------

The model has two ports, two banks and two rows, where the block has four ports, sixteen banks and queues of about
twelve entries. Left out
are columns (bursts to the same bank and row count as one address), per-request classes (port 0 is always the higher class in P2), tFAW, per-bank
refresh, the closed-page policy, the register copies and resets, the clock gates of the bank tracker, and the age
counter's units (starvation is a free input). Each queue's gate is modelled only for its candidate register.

Decisions
---------

A bank hold has one owner. A hold is taken by one starved entry and masks every command of other entries to that bank,
including page hits. If every starved entry held its bank, two starved entries on one bank (even to the same row)
would each mask the other for ever.

The hold is handed on in turn. Starved candidates in P2, and a freed bank hold, go to the ports in round-robin order
from the port after the last starved grant, and within a port to the oldest entry. In fixed port order a port that
keeps producing starved entries for a bank keeps the hold, and a starved entry of another port waits without limit.

Refresh goes first. A due refresh masks every queue command, and bank holds never mask the refresh's PREA or REFAB.
Otherwise a starved entry on an open bank and a due refresh each wait for the other for ever.

The maintenance request issues only in a cycle after one in which nothing issued. This is simpler than a
per-command mask and costs a cycle per refresh.

Implementation status
=====================

The RTL was written beside the models, and follows their rules as listed here. The bench runs ``reset=mclk``,
``reset=fclk`` and ``full`` exercise the cases named.

.. list-table::
   :header-rows: 1

   * - Rule
     - RTL
   * - Responses count retired WRs
     - Followed in effect, by another mechanism. The port marks each request whose data is complete as issued once
       the synchronized write retire pointer reaches its last sequence number, and keeps that mark until the response
       is taken, so a held response is never lost when the pointer laps the ring (``full``). Sequence numbers are
       freed by the retire pointer.
   * - A WR is done when its data has left
     - Followed. The back end sets the write-done bit in the cycle after the second beat is shown on ``be_wr``.
   * - A one-domain reset keeps the crossing registers
     - Followed in effect. The retire pointers hold through an ``mclk`` reset until the ports have closed, and the
       command FIFO's write pointer holds through an ``fclk`` reset until the ``fclk`` side sees ``mclk_run`` or
       ``mclk_drained`` low. Each is cleared after that, instead of only at power-on. After its own reset or flush
       the FIFO's read side takes no word until it has seen the write pointer cleared, so old bursts are dropped by
       clearing both pointers rather than by reading them out. The FIFO's read pointer is still cleared at once by
       an ``mclk`` reset, which can only upset the full flag of a port that is closing and whose words are all
       dropped.
   * - Opening after a reset is a handshake
     - Followed in the form above: ports open after the register copy, ``mclk`` running and drained, and all old
       requests answered.
   * - One owner per bank hold, hand-over in turn, refresh first
     - Partly. Holds never mask starved entries, ties between ports go round robin, and urgent maintenance wins over
       every port. Two starved entries on one bank therefore compete in P2 instead of owning the hold in turn.

A zero-delay simulation cannot show the crossing hazards, because there every synchronizer takes the same number of
edges. The crossing run (``tb/crossing.sh``, not part of CI) builds the bench with the ``mclk`` copy of ``fclk_rst_n``
one edge later than the other synchronizers, as a first stage that resolves to the old value makes it, and checks in
every command FIFO that the read side takes only words that were written and not yet taken. The third reset of
``reset=fclk`` asserts 50 ps before an ``fclk`` edge while every FIFO is empty. The run passes ``reset=fclk`` and
``reset=mclk``. Its self-test clears the FIFO's write pointer at its own reset, and all four queues then take a
stale word at that reset. Those words are flushed before the picker can take them, so the bench's checks at the
ports do not see them.

Findings
========

Counterexamples found in the design as planned. Each becomes a bench case, and the rules above settle them.

.. list-table::
   :header-rows: 1

   * - Model
     - Trace
     - Rule
   * - messages
     - Port 0 writes two requests of two bursts. All four WRs issue and their data leaves before the initiator takes
       the first response, so the write retire pointer laps the two-entry sequence ring and the response logic sees
       no progress. Both requests wait for ever.
     - Responses count retired WRs
   * - messages, ``mclk`` reset
     - A read burst is in the queue when ``mclk_rst_n`` asserts. The queue and the FIFO read pointer clear, while the
       write pointer in ``fclk`` is still 1, so during the recovery the queue takes FIFO entry 0 again.
     - Crossing registers kept
   * - messages, ``fclk`` reset
     - A burst has moved into the queue. ``fclk_rst_n`` clears the FIFO write pointer, and the ``mclk`` side sees the
       pointer fall before it sees the ``fclk`` side down, so it reads an entry that is not there.
     - Crossing registers kept
   * - messages, ``mclk`` reset
     - A two-burst read has its first burst sent. ``mclk_rst_n`` clears the retire pointer, and the ``fclk`` side sees
       the pointer change before ``mclk_run`` falls. It then sends the unwritten second slot as normal data.
     - Crossing registers kept
   * - messages, ``mclk`` reset
     - FIFO pointers kept, but no bursts dropped: a write burst still in the FIFO at the reset is issued after the
       recovery, although its request was answered with the error bit.
     - Old bursts dropped
   * - messages, ``mclk`` reset
     - A two-burst write issues and is answered. ``mclk_rst_n`` asserts before the back end has sent its data, which
       never reaches the DRAM.
     - WR done when its data has left
   * - messages, ``fclk`` reset
     - With old bursts dropped while the ``fclk`` side is down, the ports open before the ``mclk`` side has seen the
       ``fclk`` side up, and the first new burst is dropped. Its read never completes.
     - Opening handshake
   * - pipeline
     - Two starved entries on one bank, each holding the bank: neither ever issues.
     - One owner per hold
   * - pipeline
     - A starved RD to the open bank 1 holds the bank, a refresh falls due and holds every bank, and the hold masks
       the PREA. Neither issues.
     - Refresh first
   * - pipeline
     - Port 0 keeps adding bursts to bank 1 that pass their limit at once. In fixed port order each freed hold goes
       to port 0 again, and a starved RD of port 1 to the same row never issues.
     - Holds handed on in turn
