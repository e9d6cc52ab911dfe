=====================================
Ootype-MSCH ports and registers
=====================================

Ootype-MSCH is the scheduler front end of one 32-bit LPDDR5X-7200 channel. Four initiators send it 2-D block
requests on the fabric clock ``fclk``. The block cuts each request into 64-byte bursts, queues them per port and
issues one DRAM command per ``mclk`` cycle on the back-end port to the controller's timing engine. Write data waits in
a shared write buffer until its WR command issues. Read data comes back through a per-port reorder buffer, so each
initiator sees its reads in request order. This document gives everything that can be seen at the ports and
registers, and is written so that a testbench can be built from it alone.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mclk``
     - in
     - DRAM clock, at most 900 MHz (1.111 ns), and any lower frequency (for example 533 MHz with LPDDR5X-4266)
       with the timing registers loaded for it. Scheduler, back-end port, buffer back-end sides.
   * - ``fclk``
     - in
     - Fabric clock, 800 MHz (1.25 ns), asynchronous to ``mclk``. Initiator ports.
   * - ``rclk``
     - in
     - Register clock, 100 MHz (10 ns), asynchronous to both. Register port.
   * - ``tclk``
     - in
     - Tester clock, 100 MHz, scan shift only.
   * - ``mclk_rst_n``, ``fclk_rst_n``, ``rclk_rst_n``
     - in
     - Active-low resets of the three data domains. Assertion is asynchronous, release is synchronized inside the
       block to its own clock. Any pulse width is allowed.
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - Test controls. Held low in functional operation.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Low in functional operation.

Every bound in this document holds at any ``mclk`` frequency up to 900 MHz. Every signal is sampled and driven on the
rising edge of its clock. Every output is driven by a register of the block, and no output depends combinationally on
an input. Every payload output is zero while its valid (or ``reg_ack``) is low, and any back-end command field that
its opcode does not use is zero. Around a reset some of them are not defined (see Resets).

Initiator ports
===============

The four initiator ports are identical and run on ``fclk``. Their prefixes are ``dec_``, ``dsp_``, ``gpu_`` and
``cpu_`` (port index 0 to 3). ``P_`` below stands for any one of them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``P_cmd_valid``
     - in
     - 1
     - Command valid
   * - ``P_cmd_ready``
     - out
     - 1
     - Command accepted when valid and ready are both high at a rising edge
   * - ``P_cmd_write``
     - in
     - 1
     - 1 for a write request, 0 for a read request
   * - ``P_cmd_addr``
     - in
     - 36
     - Byte address of the first burst. Bits 5:0 must be zero. Bits 35:34 select the channel upstream and are
       ignored.
   * - ``P_cmd_length``
     - in
     - 8
     - Bursts per line, minus one (1 to 256 bursts)
   * - ``P_cmd_height``
     - in
     - 12
     - Lines, minus one (1 to 4096 lines)
   * - ``P_cmd_stride``
     - in
     - 24
     - Byte distance from the start of one line to the start of the next. Bits 5:0 must be zero. Zero is allowed.
   * - ``P_cmd_qos``
     - in
     - 2
     - Request class, 3 is the highest
   * - ``P_cmd_tag``
     - in
     - 6
     - Request tag, returned with the read data or the write response
   * - ``P_wr_valid``, ``P_wr_ready``
     - in, out
     - 1, 1
     - Write-data beat handshake
   * - ``P_wr_data``
     - in
     - 256
     - Write-data beat. Bits 8i+7:8i hold byte i.
   * - ``P_wr_strb``
     - in
     - 32
     - Byte enables of the beat
   * - ``P_wresp_valid``, ``P_wresp_ready``
     - out, in
     - 1, 1
     - Write-response handshake
   * - ``P_wresp_tag``
     - out
     - 6
     - Tag of the answered write request
   * - ``P_wresp_error``
     - out
     - 1
     - The request was cut short by a reset of ``mclk`` (see Resets)
   * - ``P_rd_valid``, ``P_rd_ready``
     - out, in
     - 1, 1
     - Read-data beat handshake
   * - ``P_rd_data``
     - out
     - 256
     - Read-data beat
   * - ``P_rd_tag``
     - out
     - 6
     - Tag of the request that the beat belongs to
   * - ``P_rd_last``
     - out
     - 1
     - Last beat of the request
   * - ``P_rd_error``
     - out
     - 1
     - The request was cut short by a reset of ``mclk``

All four channels of a port use valid/ready: a transfer takes place at each rising edge of ``fclk`` at which both
are high. The sender holds valid and the payload stable until the transfer. The block never drops a valid output
before its transfer, except when a reset of its own domain asserts.

2-D requests and bursts
-----------------------

A request moves ``N = (length + 1) * (height + 1)`` bursts of 64 bytes. Addresses are counted in 64-byte units,
``base = addr[33:6]`` and ``pitch = stride[23:6]``. Burst ``b`` of line ``h`` has the burst address::

    A(h, b) = (base + h * pitch + b) mod 2**28

The bursts of a request are handled in the order ``h = 0 .. height`` outer, ``b = 0 .. length`` inner. A line may
cross a DRAM row or bank boundary; every burst is mapped on its own. Lines may overlap, and a stride of zero reads or
writes the same line again.

The burst address maps onto the DRAM as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Address bits
   * - column (64-byte unit within the row)
     - ``addr[11:6]``
   * - bank
     - ``addr[15:12]``
   * - row
     - ``addr[33:16]``

Each burst is two beats of 256 bits. Beat 0 holds bytes 0 to 31 of the burst, beat 1 bytes 32 to 63.

Writes
------

A write request is followed by its ``2 * N`` data beats on the write-data channel, in burst order. The data beats of
a port follow its write commands in order: the beats of one request all come before those of the next write request
of that port. ``P_wr_ready`` is only raised for beats of write requests that have already been accepted, so an
initiator may present data early and it will simply wait. A byte whose strobe is low is not written in the DRAM. A
beat with all strobes low is allowed.

The write response leaves when every WR command of that request, and of every earlier write request of the same port,
has been issued on the back-end port together with its two data beats. Responses of a port therefore come back in
request order. A response means that any command issued on the back-end port afterwards sees the written data, and
that no later reset of the block can lose it. The DRAM contents written by a request that is answered with
``P_wresp_error``, or whose port is reset with ``fclk_rst_n``, are undefined.

Reads
-----

Read data comes back in request order per port, and within a request in burst order, two beats a burst. Every beat
carries the request's tag, and ``P_rd_last`` marks the final beat of the request. ``P_rd_error`` is zero in normal
operation.

Capacity
--------

Each port keeps at most 8 read requests and 8 write requests outstanding. A read request is outstanding until its last
beat has been transferred, a write request until its response has been transferred. ``P_cmd_ready`` is low while
either count is at its maximum. Each port also holds at most 32 read bursts in its reorder buffer (and one more in
its read-data output register) and at most 32 write bursts between data acceptance and WR issue. The 64 write-buffer
slots are shared by all ports, and each port can hold up to two further accepted beats in its own intake on their way
into a slot. When several ports offer write data, the write buffer takes one beat per ``fclk`` cycle and serves the
ports in round-robin order.

A port handles its commands in order. One request is cut into bursts at one burst per ``fclk`` cycle, and the next
request of the port starts after the last burst of the previous one. A write burst moves on to the scheduler only when
both of its beats have been accepted, so a read request that follows a write request of the same port waits for that
write's data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same burst address, same port, any mix of reads and writes
     - Performed in acceptance order (and in burst order within a request). A read returns the data of the last
       write of its port that was accepted before it, merged byte by byte over earlier writes by strobe.
   * - Same burst address, different ports
     - The order is free: the scheduler may perform them in either order. An initiator that needs an order waits for
       its write response before it signals the other initiator.
   * - Write response, then a request from any port
     - The later request is performed after the answered write, so a read sees its data.
   * - Same bank, different rows, from different ports
     - The order is free. The scheduler picks by class, then page hits, then age, within the starvation limits.
   * - Write-buffer slots
     - Shared, round-robin between the ports that offer data. A port waits while all 64 slots are in use.

Scheduling
----------

The scheduler issues at most one command per ``mclk`` cycle. Each port offers its bursts in the order in which they
entered its queue, whatever their classes, because its reads return and its writes are answered in request order. A
burst whose next command is not yet allowed does not hold up younger bursts of its port, and a PRE that would close a
row for which page hits of the same port wait gives way to those hits. A burst past its port's starvation limit goes
ahead of the others of its port. Among the bursts that the ports offer the scheduler prefers, in this order: a burst
past its port's starvation limit, a higher class, a page hit (a burst whose bank has its row open), and the older
burst. The class of a burst is its request's ``P_cmd_qos``, unless the port's class is forced in the QOS register.
Ages are compared in units of 16 ``mclk`` cycles, so bursts of different ports that entered their queues within one
such unit count as equally old, and the tie goes round robin, starting after the port granted last.

The starvation limit of a port counts the age of its waiting bursts in units of 16 ``mclk`` cycles. Once a burst has
waited longer than its limit, no other command is issued to its bank until it has issued, and a column command of the
opposite direction to any bank is held back while the turnaround would block it. With the default timing, such a burst
issues at most 512 ``mclk`` cycles after it passed its limit, whatever the other traffic is, as long as the bursts
of no more than one port are past their limits at the same time. When many bursts are past their limits at once they
are served by class and age. A limit of zero turns the check off for that port, and a limit of 255 never trips, because
ages stop counting at 255.

When one burst waits alone on an otherwise idle channel, each of its commands issues in the first cycle that its DRAM
rules allow, or the cycle after.
On an idle channel (all queues empty, no refresh pending, the bank open at the burst's row), a read burst is issued on
``be_cmd`` at most 6 ``mclk`` cycles after it enters its queue. A burst enters its queue at the third rising edge of
``mclk`` that follows the ``fclk`` edge at which the unroller writes it into the port's command FIFO (the fourth when
that write falls too close to an ``mclk`` edge for the first synchronizer stage), and the unroller writes the first
burst of a request one ``fclk`` cycle after the request was accepted. The latency counts the ``mclk`` edges after the
entry edge up to and including the first edge at which ``be_cmd_valid`` is sampled high with the burst's RD.

Refresh runs whenever ``REFRESH.enable`` is set, also when all ports are idle. A refresh falls due every
``REFRESH.t_refi`` cycles. From then on every other command to the banks being refreshed is held back, the open banks
are precharged and the refresh command is issued. With the default timing it is issued at most 128 ``mclk`` cycles
after it fell due. In all-bank mode the block issues PREA (when any bank is open) and then REFAB. In per-bank mode it
issues REFPB to banks 0 to 15 in turn, from bank 0 after an ``mclk`` reset, each after a PRE of that bank when needed.
``t_refi`` must be longer than ``t_rfcab`` (``t_rfcpb`` in per-bank mode). Refreshes that fall due while another
waits are counted, and refreshes still pending are issued back to back, in the mode in force, also after ``t_refi``
or ``per_bank`` has changed. Clearing ``enable`` drops the pending refreshes, and at most one more command of them
issues.

Under the closed-page policy (``PAGE.close_page``), an open bank for which no waiting burst is a page hit is
precharged as soon as that is legal, no refresh is waiting and no other command issues in that cycle.

Back-end port
=============

The back-end port runs on ``mclk``. It has no ready: the block owns DRAM timing and the controller's timing engine
performs every command in the cycle in which it is shown.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``be_cmd_valid``
     - out
     - 1
     - One command in this cycle
   * - ``be_cmd_op``
     - out
     - 3
     - Opcode, see below
   * - ``be_cmd_bank``
     - out
     - 4
     - Bank (ACT, RD, WR, PRE, REFPB)
   * - ``be_cmd_row``
     - out
     - 18
     - Row (ACT)
   * - ``be_cmd_col``
     - out
     - 6
     - Column in 64-byte units (RD, WR)
   * - ``be_cmd_id``
     - out
     - 7
     - RD: ``{port[1:0], reorder slot[4:0]}``. WR: ``{port[1:0], write sequence[4:0]}``. Zero for other opcodes.
   * - ``be_wr_valid``
     - out
     - 1
     - Write-data beat
   * - ``be_wr_data``
     - out
     - 256
     - Write data
   * - ``be_wr_strb``
     - out
     - 32
     - Byte enables
   * - ``be_rd_valid``
     - in
     - 1
     - Read-data beat
   * - ``be_rd_data``
     - in
     - 256
     - Read data
   * - ``be_rd_id``
     - in
     - 7
     - The ``be_cmd_id`` of the RD that the beat answers

.. list-table:: Back-end opcodes
   :header-rows: 1

   * - ``be_cmd_op``
     - Command
     - Fields used
   * - 1
     - ACT, activate a row
     - bank, row
   * - 2
     - RD, read one burst
     - bank, col, id
   * - 3
     - WR, write one burst
     - bank, col, id
   * - 4
     - PRE, precharge one bank
     - bank
   * - 5
     - PREA, precharge all banks
     - none
   * - 6
     - REFAB, all-bank refresh
     - none
   * - 7
     - REFPB, per-bank refresh
     - bank

Opcode 0 is never shown with ``be_cmd_valid`` high.

Write data of a WR shown in cycle ``n`` follows in cycles ``n + t_wdata`` and ``n + t_wdata + 1`` (beat 0, then
beat 1) with ``be_wr_valid`` high, where ``t_wdata`` is the value of ``TIMING_TURN.t_wdata`` in force when the WR was
shown.

Read data returns as two beats of one RD on consecutive cycles, beat 0 first, tagged with the RD's id. The controller
may return different RDs in any order and at any time after the RD, but never two beats with the same id before the
RD with that id has been issued again. The block accepts a beat in every cycle.

DRAM timing kept by the block
-----------------------------

All values are in ``mclk`` cycles between the cycles in which two commands are shown. The block never shows a command
that breaks one of these rules, with the register values in force.

.. list-table::
   :header-rows: 1

   * - Rule
     - Between
     - Register field
   * - tRCD
     - ACT and RD or WR to the same bank
     - ``t_rcd``
   * - tRP
     - PRE (or PREA) and ACT, REFPB or REFAB to that bank. PREA uses ``t_rpab`` before any ACT, REFAB or REFPB
     - ``t_rp``, ``t_rpab``
   * - tRAS
     - ACT and PRE of the same bank
     - ``t_ras``
   * - tRRD
     - ACT and ACT, any two banks
     - ``t_rrd``
   * - tFAW
     - at most four ACT in any window of ``t_faw`` cycles
     - ``t_faw``
   * - tCCD
     - RD and RD, WR and WR, any banks
     - ``t_ccd``
   * - read to write
     - RD and a following WR, any banks
     - ``t_rtw``
   * - write to read
     - WR and a following RD, any banks
     - ``t_wtr``
   * - read to precharge
     - RD and PRE of the same bank
     - ``t_rtp``
   * - write to precharge
     - WR and PRE of the same bank
     - ``t_wrp``
   * - refresh cycle
     - REFAB and any later ACT, REFAB or REFPB. REFPB and a later ACT, REFAB or REFPB of its bank
     - ``t_rfcab``, ``t_rfcpb``
   * - refresh state
     - RD, WR, PRE and ACT need the bank in the right state: ACT only to a closed bank, RD/WR/PRE only to an open
       one, REFAB only with all banks closed, REFPB only with its bank closed
     - none

A PREA counts as a PRE of every open bank for ``t_ras``, ``t_rtp`` and ``t_wrp``. Every timing value must be at
least 2, and ``t_wdata`` between 4 and 31.

``t_wdata`` may be changed at any time, also by an ``rclk`` reset with write traffic running. WRs shown up to the
cycle in which the copy lands keep the old value, a WR shown in the next cycle may use either, and no WR is shown in
the 32 cycles after that, so the data of every earlier WR has left before a WR uses the new value.

Register port
=============

The register port runs on ``rclk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, held high with its address and data until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - High for one cycle when the request completes
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high (zero for a write)

A request completes at the edge at which ``reg_ack`` is high. The initiator may then drop ``reg_req`` or present the
next request in the following cycle. ``reg_ack`` follows a request within 4 ``rclk`` cycles. A read of an unmapped
address returns zero, and a write to one is acknowledged and ignored.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Default
     - Access
   * - 0x000
     - ID
     - 31:0
     - block identifier
     - 0x4D534301
     - RO
   * - 0x004
     - STATUS
     - 0
     - ``copy_pending``: a copy into the data domains is still running
     - 0
     - RO
   * - 0x010
     - TIMING_ACT
     - 7:0, 15:8, 23:16, 31:24
     - ``t_rcd``, ``t_rp``, ``t_ras``, ``t_rrd``
     - 17, 17, 38, 5
     - RW
   * - 0x014
     - TIMING_COL
     - 7:0, 15:8, 23:16, 31:24
     - ``t_ccd``, ``t_rtp``, ``t_wrp``, ``t_faw``
     - 2, 8, 43, 18
     - RW
   * - 0x018
     - TIMING_TURN
     - 7:0, 15:8, 23:16, 31:24
     - ``t_rtw``, ``t_wtr``, ``t_wdata``, ``t_rpab``
     - 12, 23, 10, 19
     - RW
   * - 0x01C
     - TIMING_REF
     - 9:0, 25:16
     - ``t_rfcab``, ``t_rfcpb``
     - 252, 126
     - RW
   * - 0x020
     - REFRESH
     - 15:0, 16, 17
     - ``t_refi`` (cycles between refresh commands), ``per_bank``, ``enable``
     - 3510, 0, 1
     - RW
   * - 0x030
     - QOS
     - 4p+1:4p, 4p+2
     - per port p: forced ``class``, ``force``
     - 0, 0
     - RW
   * - 0x034
     - STARVE
     - 8p+7:8p
     - per port p: starvation limit in units of 16 ``mclk`` cycles (0 = off)
     - dec 16, dsp 8, gpu 32, cpu 16
     - RW
   * - 0x038
     - PAGE
     - 0
     - ``close_page``: 0 keeps rows open, 1 precharges rows without waiting hits
     - 0
     - RW

Unused bits read as zero. The defaults are LPDDR5X-7200 values in ``mclk`` cycles (tRCD 18 ns, tRPpb 18 ns, tRPab
21 ns, tRAS 42 ns, tRRD 5 ns, tFAW 20 ns, tREFI 3.9 us, tRFCab 280 ns, tRFCpb 140 ns, with write latency and BL16
folded into the turnaround and write-recovery values). For per-bank refresh, ``t_refi`` should be programmed to one
sixteenth of the all-bank interval.

The data domains work from copies of the registers. After each register write, and after any reset, the block copies
every register into ``mclk`` and ``fclk`` in one handshake, so a copy is all old or all new. A write that finds a
copy running waits for that copy's four phases before its own starts. It therefore takes effect in the data domains
at most 5 ``rclk`` cycles plus 9 cycles of the slower of ``mclk`` and ``fclk`` after its ``reg_ack``, and
``STATUS.copy_pending``, high from the write until the copy is done, is 0 at most 3 ``rclk`` cycles later. At
the rated clocks that is 6.2 and 9.2 ``rclk`` cycles, and in test mode, where every domain runs on ``tclk``, 14 and
17 cycles. A write made while a data domain is in reset is in force there before that domain's ports open. A timer
that is already running when a copy lands finishes with the value it was started with.

Resets
======

Each reset may be asserted alone, at any time, with traffic running. While a domain's reset is asserted, every valid
and ready output of its own ports is low, and so are ``P_wresp_error``, ``P_rd_last``, ``P_rd_error`` and
``be_cmd_op``. The data outputs of those ports (``P_wresp_tag``, ``P_rd_data``, ``P_rd_tag``, ``be_cmd_bank``,
``be_cmd_row``, ``be_cmd_col``, ``be_cmd_id``, ``be_wr_data``, ``be_wr_strb`` and ``reg_rdata``) are not defined
while the reset is asserted and at the first two rising edges of the domain's clock after its release. Their valid is
low all that time. No port accepts a transfer while the logic behind it is in reset or has not yet received its
register copy.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the ports see
   * - ``mclk_rst_n``
     - ``be_cmd_valid`` and ``be_wr_valid`` drop at once. The initiator ports close at an ``fclk`` edge within 4
       ``fclk`` cycles: ``P_cmd_ready`` drops, and no further read-data beat of normal data is sent. Every request
       accepted before that point and not yet answered is then answered in request order: a read request by exactly
       one beat with ``P_rd_error`` and ``P_rd_last`` high and zero data (after the beats that it had already
       received), a write request by a response with ``P_wresp_error`` high, after its remaining data beats have been
       accepted and discarded. A write response or read beat already shown when the ports close is completed as
       shown. After the release the block copies the registers and waits as many cycles as the largest field of
       TIMING_ACT, TIMING_COL, TIMING_TURN and TIMING_REF (252 with the defaults), while it discards any read data
       that arrives on ``be_rd``. It then issues PREA and, ``t_rpab`` - 1 cycles later, lets the ports open at the
       following ``fclk`` edges, once every request from before the reset has been answered. The first ACT still
       waits ``t_rpab``. Read data of an RD shown before the reset must arrive before the ports open again. The banks
       are closed, and the refresh interval starts again when the ports open.
   * - ``fclk_rst_n``
     - Every valid and ready output of the initiator ports is low, and the state of every request is lost: nothing
       accepted before the reset is answered. On the back-end port the block issues no new RD or WR from the
       discarded requests later than 4 ``mclk`` cycles after the assertion, but sends the data of every WR already
       shown, keeps DRAM timing and refresh running, and discards read data that returns for RDs already shown.
       This holds for a pulse of any width, because the ``fclk`` side holds the reset request until the ``mclk``
       side has answered it. Once all of these have returned and the queues and buffers are empty, and after the
       release and a register copy, ``P_cmd_ready`` can rise again.
   * - ``rclk_rst_n``
     - The registers return to their defaults and ``reg_ack`` stays low while the reset is asserted. After the release
       the defaults are copied into both data domains in one handshake. Traffic on the other ports goes on, and bursts
       picked after the copy use the default values.

After power-on all three resets must be asserted together at least once. A request presented in the first cycle
after a reset ends simply waits for ready.

Test mode
=========

With ``test_mode`` high every flop of the block is clocked by ``tclk``, and ``scan_en`` selects the shift path of the
16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched during layout. The three resets must
be held high while ``scan_en`` is high. With ``test_mode`` high and ``scan_en`` low the block works as in functional
operation, with all of its ports and the back end timed by ``tclk`` instead of their own clocks. In functional
operation ``test_mode`` and ``scan_en`` are low and ``scan_out`` is zero.
