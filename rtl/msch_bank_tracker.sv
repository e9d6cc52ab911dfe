// The bank tracker keeps the open rows, the DRAM timers and the refresh schedule of the 16 banks.
// Each timer counts down from its rule's value less one after the command that starts it. The legality of
// every command is registered twice, for the next cycle (read by P2) and for the cycle after (read by P1).
// Both are computed as if nothing issues, and the command granted by P2 only clears bits, because every
// timing value is at least 2 and no command can make another one legal in the following cycle.
module msch_bank_tracker
  import msch_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  mclk_config_t                       cfg,

  // P2 grant and early activity
  input  bank_command_t                      command,
  input  logic                               activity,
  input  logic                               age_tick,
  input  logic                               refresh_hold,
  output logic                               gclk,

  // bank state
  output logic [NUM_BANKS-1:0]               bank_open,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0] open_row,
  output logic [NUM_BANKS-1:0]               bank_fresh,
  output bank_legal_t                        legal_now,
  output bank_legal_t                        legal_ahead,

  // refresh
  output logic                               refresh_pending,
  output logic [NUM_BANKS-1:0]               refresh_banks
);

  localparam int TIMER_BITS = 8;
  localparam int LONG_TIMER_BITS = 10;
  localparam int FAW_DEPTH = 4;
  localparam int PENDING_BITS = 4;
  localparam logic [PENDING_BITS-1:0] PENDING_MAX = '1;
  localparam logic [7:0] WRITE_HOLD_CYCLES = 8'd32;

  function automatic logic [TIMER_BITS-1:0] count_down(input logic [TIMER_BITS-1:0] count);
    return (count == '0) ? count : count - 1'b1;
  endfunction

  function automatic logic [LONG_TIMER_BITS-1:0] count_down_long(input logic [LONG_TIMER_BITS-1:0] count);
    return (count == '0) ? count : count - 1'b1;
  endfunction

  function automatic logic [TIMER_BITS-1:0] start_value(input logic [TIMER_BITS-1:0] cycles);
    return (cycles == '0) ? cycles : cycles - 1'b1;
  endfunction

  function automatic logic [LONG_TIMER_BITS-1:0] start_value_long(input logic [LONG_TIMER_BITS-1:0] cycles);
    return (cycles == '0) ? cycles : cycles - 1'b1;
  endfunction

  // timers and bank state
  logic [NUM_BANKS-1:0][LONG_TIMER_BITS-1:0] act_timer;
  logic [NUM_BANKS-1:0][TIMER_BITS-1:0]      column_timer;
  logic [NUM_BANKS-1:0][TIMER_BITS-1:0]      precharge_timer;
  logic [TIMER_BITS-1:0]                     read_timer;
  logic [TIMER_BITS-1:0]                     write_timer;
  logic [TIMER_BITS-1:0]                     act_act_timer;
  logic [FAW_DEPTH-1:0][TIMER_BITS-1:0]      faw_timer;
  logic [1:0]                                faw_pointer;
  logic [TIMER_BITS-1:0]                     write_hold_timer;
  logic [7:0]                                last_write_delay;
  logic                                      write_delay_changed;

  logic [NUM_BANKS-1:0][LONG_TIMER_BITS-1:0] act_timer_next;
  logic [NUM_BANKS-1:0][TIMER_BITS-1:0]      column_timer_next;
  logic [NUM_BANKS-1:0][TIMER_BITS-1:0]      precharge_timer_next;
  logic [TIMER_BITS-1:0]                     read_timer_next;
  logic [TIMER_BITS-1:0]                     write_timer_next;
  logic [TIMER_BITS-1:0]                     act_act_timer_next;
  logic [FAW_DEPTH-1:0][TIMER_BITS-1:0]      faw_timer_next;
  logic [NUM_BANKS-1:0]                      bank_open_next;
  logic [NUM_BANKS-1:0]                      bank_fresh_next;
  logic [NUM_BANKS-1:0]                      fresh_expiring;
  logic [NUM_BANKS-1:0]                      fresh_expiring_next;

  bank_legal_t                               legal_now_next;
  bank_legal_t                               legal_ahead_next;

  // refresh
  logic [15:0]                               refresh_interval;
  logic                                      refresh_due;
  logic [PENDING_BITS-1:0]                   pending_count;
  logic [BANK_BITS-1:0]                      refresh_target;

  // clock gate
  logic                                      timers_running;
  logic                                      gate_enable;

  always_comb begin
    timers_running = |act_timer;
    timers_running = timers_running || (|column_timer);
    timers_running = timers_running || (|precharge_timer);
    timers_running = timers_running || (|read_timer);
    timers_running = timers_running || (|write_timer);
    timers_running = timers_running || (|act_act_timer);
    timers_running = timers_running || (|faw_timer);
    timers_running = timers_running || (|write_hold_timer);
  end

  // The gate sits near the clock root, so the P2 grant must stay out of this enable
  assign gate_enable = !rst_n || activity || timers_running || refresh_due || refresh_pending || (|bank_fresh)
                       || write_delay_changed;

  msch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // rule values
  logic [LONG_TIMER_BITS-1:0] start_rp;
  logic [LONG_TIMER_BITS-1:0] start_rpab;
  logic [LONG_TIMER_BITS-1:0] start_rfcab;
  logic [LONG_TIMER_BITS-1:0] start_rfcpb;
  logic [TIMER_BITS-1:0]      start_rcd;
  logic [TIMER_BITS-1:0]      start_ras;
  logic [TIMER_BITS-1:0]      start_rtp;
  logic [TIMER_BITS-1:0]      start_wrp;
  logic [TIMER_BITS-1:0]      start_ccd;
  logic [TIMER_BITS-1:0]      start_rtw;
  logic [TIMER_BITS-1:0]      start_wtr;
  logic [TIMER_BITS-1:0]      start_rrd;
  logic [TIMER_BITS-1:0]      start_faw;

  assign start_rp = start_value_long({2'b00, cfg.t_rp});
  assign start_rpab = start_value_long({2'b00, cfg.t_rpab});
  assign start_rfcab = start_value_long(cfg.t_rfcab);
  assign start_rfcpb = start_value_long(cfg.t_rfcpb);
  assign start_rcd = start_value(cfg.t_rcd);
  assign start_ras = start_value(cfg.t_ras);
  assign start_rtp = start_value(cfg.t_rtp);
  assign start_wrp = start_value(cfg.t_wrp);
  assign start_ccd = start_value(cfg.t_ccd);
  assign start_rtw = start_value(cfg.t_rtw);
  assign start_wtr = start_value(cfg.t_wtr);
  assign start_rrd = start_value(cfg.t_rrd);
  assign start_faw = start_value(cfg.t_faw);

  // Rules that allow the command two cycles later when their value is 2
  logic rrd_over_two;
  logic ccd_over_two;
  logic rtw_over_two;
  logic wtr_over_two;
  logic rtp_over_two;
  logic wrp_over_two;

  assign rrd_over_two = cfg.t_rrd > 8'd2;
  assign ccd_over_two = cfg.t_ccd > 8'd2;
  assign rtw_over_two = cfg.t_rtw > 8'd2;
  assign wtr_over_two = cfg.t_wtr > 8'd2;
  assign rtp_over_two = cfg.t_rtp > 8'd2;
  assign wrp_over_two = cfg.t_wrp > 8'd2;

  logic [NUM_BANKS-1:0] command_banks;

  assign command_banks = command.bank_select;

  // Timer loads. A load never shortens a running timer, and the comparison is made before the grant arrives,
  // so the grant only selects. The comparison is left out where the command's own legality has already let the
  // timer run out. A PRE or a refresh finds the ACT timer of its bank at zero, and an ACT the precharge timer.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [LONG_TIMER_BITS-1:0] act_down;
      logic [TIMER_BITS-1:0]      precharge_down;
      logic                       selected;

      selected = command_banks[bank];

      act_down = count_down_long(act_timer[bank]);
      act_timer_next[bank] = act_down;
      if (command.pre && selected) begin
        act_timer_next[bank] = start_rp;
      end
      if (command.prea && start_rpab > act_down) begin
        act_timer_next[bank] = start_rpab;
      end
      if (command.refpb && selected) begin
        act_timer_next[bank] = start_rfcpb;
      end
      if (command.refab) begin
        act_timer_next[bank] = start_rfcab;
      end

      column_timer_next[bank] = count_down(column_timer[bank]);
      if (command.act && selected) begin
        column_timer_next[bank] = start_rcd;
      end

      precharge_down = count_down(precharge_timer[bank]);
      precharge_timer_next[bank] = precharge_down;
      if (command.act && selected) begin
        precharge_timer_next[bank] = start_ras;
      end
      if (command.rd && selected && start_rtp > precharge_down) begin
        precharge_timer_next[bank] = start_rtp;
      end
      if (command.wr && selected && start_wrp > precharge_down) begin
        precharge_timer_next[bank] = start_wrp;
      end

      bank_open_next[bank] = bank_open[bank];
      if (command.act && selected) begin
        bank_open_next[bank] = 1'b1;
      end
      if ((command.pre && selected) || command.prea) begin
        bank_open_next[bank] = 1'b0;
      end

      // Opened and not yet read or written. The mark expires one to two age ticks after tRCD, so that a row
      // opened for a burst that then loses every pick in its own queue can't hold off a precharge for ever.
      bank_fresh_next[bank] = bank_fresh[bank];
      fresh_expiring_next[bank] = fresh_expiring[bank];
      if (age_tick && bank_fresh[bank] && column_timer[bank] == '0) begin
        fresh_expiring_next[bank] = 1'b1;
        if (fresh_expiring[bank]) begin
          bank_fresh_next[bank] = 1'b0;
        end
      end
      if (command.act && selected) begin
        bank_fresh_next[bank] = 1'b1;
        fresh_expiring_next[bank] = 1'b0;
      end
      if (((command.rd || command.wr || command.pre) && selected) || command.prea) begin
        bank_fresh_next[bank] = 1'b0;
      end
    end
  end

  always_comb begin
    logic [TIMER_BITS-1:0] read_down;
    logic [TIMER_BITS-1:0] write_down;

    read_down = count_down(read_timer);
    read_timer_next = read_down;
    if (command.rd && start_ccd > read_down) begin
      read_timer_next = start_ccd;
    end
    if (command.wr && start_wtr > read_down) begin
      read_timer_next = start_wtr;
    end

    write_down = count_down(write_timer);
    write_timer_next = write_down;
    if (command.wr && start_ccd > write_down) begin
      write_timer_next = start_ccd;
    end
    if (command.rd && start_rtw > write_down) begin
      write_timer_next = start_rtw;
    end

    act_act_timer_next = count_down(act_act_timer);
    if (command.act) begin
      act_act_timer_next = start_rrd;
    end

    for (int index = 0; index < FAW_DEPTH; index++) begin
      faw_timer_next[index] = count_down(faw_timer[index]);
      if (command.act && faw_pointer == 2'(index)) begin
        faw_timer_next[index] = start_faw;
      end
    end
  end

  // legality without a command in this cycle
  logic [NUM_BANKS-1:0] act_clear_next;
  logic [NUM_BANKS-1:0] act_clear_after;
  logic [NUM_BANKS-1:0] column_clear_next;
  logic [NUM_BANKS-1:0] column_clear_after;
  logic [NUM_BANKS-1:0] precharge_clear_next;
  logic [NUM_BANKS-1:0] precharge_clear_after;
  logic                 read_clear_next;
  logic                 read_clear_after;
  logic                 write_clear_next;
  logic                 write_clear_after;
  logic                 act_act_clear_next;
  logic                 act_act_clear_after;
  logic                 faw_clear_next;
  logic                 faw_clear_after;
  logic                 faw_following_clear_after;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      act_clear_next[bank] = act_timer[bank] <= 10'd1;
      act_clear_after[bank] = act_timer[bank] <= 10'd2;
      column_clear_next[bank] = column_timer[bank] <= 8'd1;
      column_clear_after[bank] = column_timer[bank] <= 8'd2;
      precharge_clear_next[bank] = precharge_timer[bank] <= 8'd1;
      precharge_clear_after[bank] = precharge_timer[bank] <= 8'd2;
    end
    read_clear_next = read_timer <= 8'd1;
    read_clear_after = read_timer <= 8'd2;
    write_clear_next = write_timer <= 8'd1;
    write_clear_after = write_timer <= 8'd2;
    act_act_clear_next = act_act_timer <= 8'd1;
    act_act_clear_after = act_act_timer <= 8'd2;
    faw_clear_next = faw_timer[faw_pointer] <= 8'd1;
    faw_clear_after = faw_timer[faw_pointer] <= 8'd2;
    faw_following_clear_after = faw_timer[faw_pointer + 2'd1] <= 8'd2;
  end

  // WR hold after a change of t_wdata. The back end takes a new t_wdata only
  // while no WR waits for its data, so no WR is shown for 32 cycles after a
  // change. That covers the data of a WR shown in the cycle after the change
  // with t_wdata up to 31, and the back end's WR queue drains in that time.
  logic write_hold_clear_next;
  logic write_hold_clear_after;

  assign write_delay_changed = cfg.t_wdata != last_write_delay;
  assign write_hold_clear_next = !write_delay_changed && (write_hold_timer <= 8'd1);
  assign write_hold_clear_after = !write_delay_changed && (write_hold_timer <= 8'd2);

  always_ff @(posedge gclk) begin
    last_write_delay <= cfg.t_wdata;
    if (!rst_n) begin
      write_hold_timer <= '0;
    end else if (write_delay_changed) begin
      write_hold_timer <= WRITE_HOLD_CYCLES;
    end else begin
      write_hold_timer <= count_down(write_hold_timer);
    end
  end

  bank_legal_t idle_next;
  bank_legal_t idle_after;

  always_comb begin
    idle_next.act = ~bank_open & act_clear_next & {NUM_BANKS{act_act_clear_next && faw_clear_next}};
    idle_next.rd = bank_open & column_clear_next & {NUM_BANKS{read_clear_next}};
    idle_next.wr = bank_open & column_clear_next & {NUM_BANKS{write_clear_next && write_hold_clear_next}};
    idle_next.pre = bank_open & precharge_clear_next;
    idle_next.refpb = ~bank_open & act_clear_next;
    idle_next.prea = &(~bank_open | precharge_clear_next);
    idle_next.refab = &(~bank_open & act_clear_next);

    idle_after.act = ~bank_open & act_clear_after & {NUM_BANKS{act_act_clear_after && faw_clear_after}};
    idle_after.rd = bank_open & column_clear_after & {NUM_BANKS{read_clear_after}};
    idle_after.wr = bank_open & column_clear_after & {NUM_BANKS{write_clear_after && write_hold_clear_after}};
    idle_after.pre = bank_open & precharge_clear_after;
    idle_after.refpb = ~bank_open & act_clear_after;
    idle_after.prea = &(~bank_open | precharge_clear_after);
    idle_after.refab = &(~bank_open & act_clear_after);
  end

  // Commands cleared by the grant. A PRE followed at once by PREA is given up rather than checked exactly,
  // and so is a command made legal two cycles later by a bank opening or closing with a value of 2.
  bank_legal_t kill_next;
  bank_legal_t kill_after;
  logic        any_command;

  assign any_command = command.act || command.rd || command.wr || command.pre || command.prea || command.refab
                       || command.refpb;

  always_comb begin
    logic [NUM_BANKS-1:0] selected;
    selected = command.bank_select;

    kill_next.act = {NUM_BANKS{command.act || command.prea || command.refab}}
                    | (selected & {NUM_BANKS{command.pre || command.refpb}});
    kill_next.rd = {NUM_BANKS{command.rd || command.wr || command.prea}}
                   | (selected & {NUM_BANKS{command.pre || command.act}});
    kill_next.wr = kill_next.rd;
    kill_next.pre = {NUM_BANKS{command.prea}}
                    | (selected & {NUM_BANKS{command.act || command.rd || command.wr || command.pre}});
    kill_next.refpb = {NUM_BANKS{command.refab || command.prea}}
                      | (selected & {NUM_BANKS{command.act || command.pre || command.refpb}});
    kill_next.prea = command.act || command.rd || command.wr || command.prea;
    kill_next.refab = any_command;

    kill_after.act = {NUM_BANKS{(command.act && (rrd_over_two || !faw_following_clear_after)) || command.prea
                                || command.refab}}
                     | (selected & {NUM_BANKS{command.act || command.pre || command.refpb}});
    kill_after.rd = {NUM_BANKS{(command.rd && ccd_over_two) || (command.wr && wtr_over_two) || command.prea}}
                    | (selected & {NUM_BANKS{command.pre || command.act}});
    kill_after.wr = {NUM_BANKS{(command.wr && ccd_over_two) || (command.rd && rtw_over_two) || command.prea}}
                    | (selected & {NUM_BANKS{command.pre || command.act}});
    kill_after.pre = {NUM_BANKS{command.prea}}
                     | (selected & {NUM_BANKS{command.act || command.pre || (command.rd && rtp_over_two)
                                              || (command.wr && wrp_over_two)}});
    kill_after.refpb = kill_next.refpb;
    kill_after.prea = kill_next.prea;
    kill_after.refab = any_command;
  end

  assign legal_now_next = idle_next & ~kill_next;
  assign legal_ahead_next = idle_after & ~kill_after;

  // state registers, reset to closed and idle banks
  localparam bank_legal_t RESET_LEGAL = {{NUM_BANKS{1'b1}}, {NUM_BANKS{1'b0}}, {NUM_BANKS{1'b0}}, {NUM_BANKS{1'b0}},
                                         {NUM_BANKS{1'b1}}, 1'b1, 1'b1};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      act_timer <= '0;
      column_timer <= '0;
      precharge_timer <= '0;
      read_timer <= '0;
      write_timer <= '0;
      act_act_timer <= '0;
      faw_timer <= '0;
      faw_pointer <= '0;
      bank_open <= '0;
      bank_fresh <= '0;
      fresh_expiring <= '0;
      legal_now <= RESET_LEGAL;
      legal_ahead <= RESET_LEGAL;
    end else begin
      act_timer <= act_timer_next;
      column_timer <= column_timer_next;
      precharge_timer <= precharge_timer_next;
      read_timer <= read_timer_next;
      write_timer <= write_timer_next;
      act_act_timer <= act_act_timer_next;
      faw_timer <= faw_timer_next;
      if (command.act) begin
        faw_pointer <= faw_pointer + 2'd1;
      end
      bank_open <= bank_open_next;
      bank_fresh <= bank_fresh_next;
      fresh_expiring <= fresh_expiring_next;
      legal_now <= legal_now_next;
      legal_ahead <= legal_ahead_next;
    end
  end

  // timers whose loads skip the comparison
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if ((command.pre || command.refpb) && command_banks[bank]) begin
          assert (act_timer[bank] == '0);
        end
        if (command.refab) begin
          assert (act_timer[bank] == '0);
        end
        if (command.act && command_banks[bank]) begin
          assert (precharge_timer[bank] == '0);
        end
      end
    end
  end

  // open rows
  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (command.act && command_banks[bank]) begin
        open_row[bank] <= command.row;
      end
    end
  end

  // Refresh interval runs on the free clock so an idle channel keeps refreshing
  logic interval_started;

  // The interval starts again once the recovery after an mclk reset is over, with the copied t_refi.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg.ref_enable || refresh_hold) begin
      refresh_interval <= '0;
      interval_started <= 1'b0;
      refresh_due <= 1'b0;
    end else begin
      interval_started <= 1'b1;
      refresh_due <= interval_started && refresh_interval == 16'd0;
      if (!interval_started || refresh_interval == 16'd0) begin
        refresh_interval <= (cfg.t_refi == 16'd0) ? 16'd0 : cfg.t_refi - 16'd1;
      end else begin
        refresh_interval <= refresh_interval - 16'd1;
      end
    end
  end

  // pending refreshes
  logic refresh_issued;

  assign refresh_issued = command.refab || command.refpb;

  always_ff @(posedge gclk) begin
    if (!rst_n || !cfg.ref_enable) begin
      pending_count <= '0;
    end else if (refresh_due && !refresh_issued) begin
      if (pending_count != PENDING_MAX) begin
        pending_count <= pending_count + 1'b1;
      end
    end else if (!refresh_due && refresh_issued && pending_count != '0) begin
      pending_count <= pending_count - 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      refresh_target <= '0;
    end else if (command.refpb) begin
      refresh_target <= refresh_target + 1'b1;
    end
  end

  assign refresh_pending = pending_count != '0;

  always_comb begin
    refresh_banks = '0;
    if (refresh_pending) begin
      if (cfg.ref_per_bank) begin
        refresh_banks[refresh_target] = 1'b1;
      end else begin
        refresh_banks = '1;
      end
    end
  end

endmodule
