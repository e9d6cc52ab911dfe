// Tests of msch_tb, selected by +test=NAME

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle_hit": test_idle_hit();
      "reset": test_reset();
      "starve": test_starve();
      "hazard": test_hazard();
      "regs": test_regs();
      "twod": test_twod();
      "full": test_full();
      "random": test_random();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic int max_of(int first, int second);
    return first > second ? first : second;
  endfunction

  // Worst window of 100 page-hit RDs from dec and dsp with no other command between
  function automatic int throughput_figure();
    int worst;
    int windows;
    bit clean;
    worst = -1;
    windows = 0;
    for (int first = 0; first + 100 < throughput_time.size(); first++) begin
      clean = 1;
      for (int index = first; index <= first + 100 && clean; index++) begin
        if (throughput_time[index] < 0 || !throughput_ok[index]) clean = 0;
      end
      if (clean) begin
        windows++;
        worst = max_of(worst, int'(throughput_time[first + 100] - throughput_time[first]));
      end
    end
    $display("throughput: %0d windows of 100 bursts, worst %0d mclk cycles", windows, worst);
    return worst;
  endfunction

  function automatic logic [31:0] refresh_value(int refi, bit per_bank, bit enable);
    return {14'd0, enable, per_bank, 16'(refi)};
  endfunction

  // Timing values that keep WR data ahead of any RD or PRE of its burst.
  // t_wdata stays as it is; the reset=rclk run changes it under traffic.
  task automatic random_timing();
    int wdata;
    wdata = int'(reg_shadow[REG_TIMING_TURN][23:16]);
    set_register(REG_TIMING_ACT, {8'(random_range(2, 8)), 8'(random_range(20, 50)), 8'(random_range(8, 30)), 8'(random_range(8, 30))});
    set_register(REG_TIMING_COL, {8'(random_range(10, 30)), 8'(random_range(18, 50)), 8'(random_range(4, 12)), 8'(random_range(2, 3))});
    set_register(REG_TIMING_TURN, {8'(random_range(10, 30)), 8'(wdata), 8'(random_range(18, 30)), 8'(random_range(6, 16))});
    set_register(REG_TIMING_REF, {6'd0, 10'(random_range(30, 150)), 6'd0, 10'(random_range(60, 300))});
    check_register(REG_TIMING_ACT);
    check_register(REG_TIMING_COL);
    check_register(REG_TIMING_TURN);
    check_register(REG_TIMING_REF);
  endtask

  task automatic wait_issued(int rid);
    while (rq_unissued[rid] != 0) @(posedge mclk);
  endtask

  // Latest queue entry of a single-burst request: one fclk cycle to the FIFO
  // write, one more for an edge too close, and up to four mclk edges
  function automatic longint entry_bound(int rid);
    real handshake_ns;
    handshake_ns = rq_write[rid] ? rq_data_done_ns[rid] : rq_accept_ns[rid];
    return ns_to_mclk(handshake_ns + 2.0 * fclk_period_ns + 4.0 * mclk_period_ns);
  endfunction

  // A command that waits for nothing but DRAM timing on an idle channel is
  // shown in the first cycle that its rules allow, or in the next one
  function automatic void check_prompt(string what, longint issued, longint allowed);
    longint late;
    late = issued - allowed;
    if (inject_now("turnaround")) late += 2;
    $display("prompt issue: %s %0d cycles after its rules allowed it", what, late);
    if (late > 1) fail($sformatf("%s issued %0d cycles after its rules allowed it", what, late));
  endfunction

  function automatic void check_entry_early(int rid, longint allowed);
    if (entry_bound(rid) + IDLE_HIT_BOUND >= allowed)
      fail($sformatf("testbench: request %0d may enter its queue at cycle %0d, too late for a rule that ends at %0d",
                     rid, entry_bound(rid), allowed));
  endfunction

  function automatic longint later_of(longint first, longint second);
    return first > second ? first : second;
  endfunction

  function automatic longint after(longint cycle, int field);
    return cycle + longint'(field_low(field, cycle));
  endfunction

  // First command of a case, then the second request after a delay
  task automatic prompt_pair(int first_port, bit first_write, logic [35:0] first_address, int second_port,
                             bit second_write, logic [35:0] second_address, int delay, output int first, output int second);
    longint start;
    wait_drained();
    wait_mclk(250);
    first = plan(first_port, first_write, first_address, 0, 0, 24'd0, 0);
    wait_issued(first);
    start = rq_issue_cycle[first];
    while (mclk_cycle < start + delay) @(posedge mclk);
    second = plan(second_port, second_write, second_address, 0, 0, 24'd0, 0);
    wait_issued(second);
  endtask

  // Turnaround, precharge and activate delays on an idle channel, each case
  // once with the second request right behind the first command and once
  // with it arriving after the bank timers have run out, while only the
  // turnaround or write-to-precharge timer still runs
  task automatic test_prompt_issue();
    int first;
    int second;
    longint allowed;
    longint activate;
    longint precharge;
    set_register(REG_TIMING_COL, {8'd18, 8'd60, 8'd30, 8'd2});
    set_register(REG_TIMING_TURN, {8'd19, 8'd10, 8'd200, 8'd80});
    wait_settled();
    void'(plan(0, 0, make_addr(0, 90, 1, 0), 0, 0, 24'd0, 0));
    void'(plan(1, 0, make_addr(1, 91, 2, 0), 0, 0, 24'd0, 0));

    // WR then RD, t_wtr above 127
    for (int delay = 0; delay <= 100; delay += 100) begin
      prompt_pair(1, 1, make_addr(1, 91, 2, 1 + delay / 100), 0, 0, make_addr(0, 90, 1, 1 + delay / 100), delay, first, second);
      allowed = after(rq_issue_cycle[first], F_WTR);
      check_entry_early(second, allowed);
      check_prompt($sformatf("RD %0d cycles after WR", delay), rq_issue_cycle[second], allowed);
    end

    // RD then WR
    for (int delay = 0; delay <= 35; delay += 35) begin
      prompt_pair(0, 0, make_addr(0, 90, 1, 3 + delay / 35), 1, 1, make_addr(1, 91, 2, 3 + delay / 35), delay, first, second);
      allowed = after(rq_issue_cycle[first], F_RTW);
      check_entry_early(second, allowed);
      check_prompt($sformatf("WR %0d cycles after RD", delay), rq_issue_cycle[second], allowed);
    end

    // RD, then a miss of another port to that bank: PRE, ACT and RD
    prompt_pair(0, 0, make_addr(0, 90, 1, 5), 2, 0, make_addr(2, 92, 1, 0), 0, first, second);
    precharge = u_dram.t_pre[1];
    activate = u_dram.t_act[1];
    allowed = after(rq_issue_cycle[first], F_RTP);
    check_entry_early(second, allowed);
    check_prompt("PRE after RD", precharge, allowed);
    check_prompt("ACT after PRE", activate, after(precharge, F_RP));
    check_prompt("RD after ACT", rq_issue_cycle[second], later_of(after(activate, F_RCD), after(rq_issue_cycle[first], F_CCD)));

    // WR, then a write miss of another port to that bank: PRE, ACT and WR
    for (int delay = 0; delay <= 30; delay += 30) begin
      prompt_pair(1, 1, make_addr(1, 91 + delay, 2, 5), 3, 1, make_addr(3, 93 + delay, 2, 0), delay, first, second);
      precharge = u_dram.t_pre[2];
      activate = u_dram.t_act[2];
      allowed = after(rq_issue_cycle[first], F_WRP);
      check_entry_early(second, allowed);
      check_prompt($sformatf("PRE %0d cycles after WR", delay), precharge, allowed);
      check_prompt("ACT after PRE", activate, after(precharge, F_RP));
      check_prompt("WR after ACT", rq_issue_cycle[second], later_of(after(activate, F_RCD), after(rq_issue_cycle[first], F_CCD)));
    end
    wait_drained();
    set_register(REG_TIMING_COL, reg_default(REG_TIMING_COL));
    set_register(REG_TIMING_TURN, reg_default(REG_TIMING_TURN));
  endtask

  task automatic default_registers();
    foreach (reg_shadow[address]) set_register(address, reg_default(address));
  endtask

  // Workload: two-port page hits, four-port full load, idle with refresh
  task automatic test_workload();
    int refreshes;
    int figure;
    watchdog_ns = 40000.0;

    $display("FIGURE hit_phase_start_ns %0d", int'(now_ns()));
    for (int request = 0; request < 2; request++) begin
      void'(plan(0, 0, make_addr(0, 16, 0, 0), 63, 3, 24'h00_1000, 3));
      void'(plan(1, 0, make_addr(1, 32, 4, 0), 63, 3, 24'h00_1000, 3));
    end
    throughput_active = 1;
    wait_drained();
    throughput_active = 0;
    figure = throughput_figure();
    if (figure < 0) fail("no window of 100 page-hit bursts from dec and dsp outside refresh");
    $display("FIGURE hit_read_cycles_per_100_bursts %0d", figure);

    $display("FIGURE full_load_start_ns %0d", int'(now_ns()));
    traffic_rows = 4;
    traffic_max_length = 15;
    traffic_write_percent = 50;
    traffic_on = 1;
    wait_mclk(3000);
    traffic_on = 0;
    $display("FIGURE full_load_end_ns %0d", int'(now_ns()));
    wait_drained();

    wait_mclk(100);
    $display("FIGURE idle_start_ns %0d", int'(now_ns()));
    refreshes = stat_refresh;
    wait_mclk(2 * 3510 + 200);
    if (stat_refresh - refreshes < 2) fail($sformatf("%0d refreshes in two refresh intervals of the idle phase", stat_refresh - refreshes));
    $display("FIGURE idle_end_ns %0d", int'(now_ns()));
    finish_test($sformatf("page-hit throughput %0d cycles per 100 bursts, full load, %0d idle refreshes", figure, stat_refresh - refreshes));
  endtask

  // Idle-channel page hit, from queue entry and from acceptance to the RD
  task automatic test_idle_hit();
    int rid;
    int port;
    int bank;
    watchdog_ns = 20000.0;
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    wait_settled();
    wait_mclk(300);
    for (int sample = 0; sample < 8; sample++) begin
      port = sample % 4;
      bank = (sample * 5 + 3) % 16;
      void'(plan(port, 0, make_addr(port, 64 + sample, bank, 0), 0, 0, 24'd0, sample % 4));
      wait_drained();
      wait_mclk(30 + 3 * sample);
      wait_fclk(sample % 3);
      rid = plan(port, 0, make_addr(port, 64 + sample, bank, 1 + sample), 0, 0, 24'd0, sample % 4);
      rq_latency_probe[rid] = 1;
      wait_drained();
    end
    if (latency_samples != 8) fail($sformatf("%0d of 8 latency samples taken", latency_samples));
    $display("FIGURE idle_hit_latency_cycles %0d", latency_max);
    $display("FIGURE idle_hit_port_latency_cycles %0d", port_latency_max);
    test_prompt_issue();
    set_register(REG_REFRESH, reg_default(REG_REFRESH));
    wait_settled();
    finish_test($sformatf("8 idle page hits, at most %0d mclk cycles from queue entry and %0d from acceptance; RD after WR with t_wtr 200, WR after RD, PRE, ACT and RD or WR of a miss after RD and after WR, with the second request right behind or late, each in the first cycle allowed or the next",
                          latency_max, port_latency_max));
  endtask

  // Resets of one domain in mid-traffic
  task automatic test_reset();
    string which;
    if (!$value$plusargs("reset=%s", which)) which = "mclk";
    test_name = {test_name, " ", which};
    traffic_rows = 4;
    traffic_max_length = 7;
    for (int port = 0; port < PORTS; port++) begin
      cmd_gap_max[port] = 3;
      read_ready_percent[port] = 90;
      wresp_ready_percent[port] = 90;
    end
    case (which)
      "mclk": reset_mclk();
      "fclk": reset_fclk();
      "rclk": reset_rclk();
      default: fail($sformatf("unknown reset %s", which));
    endcase
  endtask

  function automatic bit read_beat_between();
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_reads[port].size() > 0 && rq_beats_received[outstanding_reads[port][0]] % 2 == 1) return 1;
    end
    return 0;
  endfunction

  function automatic bit write_beat_between();
    for (int port = 0; port < PORTS; port++) begin
      if (write_stream_beat[port] % 2 == 1 && cmd_valid[port]) return 1;
    end
    return 0;
  endfunction

  task automatic reset_mclk();
    int refreshes;
    bit condition;
    watchdog_ns = 60000.0;
    set_register(REG_REFRESH, refresh_value(1755, 0, 1));
    set_register(REG_TIMING_TURN, {8'd19, 8'd12, 8'd23, 8'd12});
    wait_settled();
    traffic_on = 1;
    wait_mclk(500);

    // between the two beats of a read burst on the back end, mid-cycle
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge mclk);
      #0.01;
      condition = u_dram.read_between_beats;
    end
    if (!condition) fail("testbench found no read burst on the back end to reset in");
    #0.29 mclk_rst_n = 0;
    wait_mclk(3);
    #0.4 mclk_rst_n = 1;
    wait_reopen();
    wait_mclk(300);

    // a command held and a write burst half given, 300 ps before an fclk edge
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge fclk);
      #0.01;
      condition = write_beat_between();
    end
    if (!condition) fail("testbench found no write burst half given to reset in");
    #0.94 mclk_rst_n = 0;
    wait_mclk(40);
    #0.5 mclk_rst_n = 1;
    wait_reopen();
    wait_mclk(300);

    // a pulse shorter than a cycle while WR data is due, with t_rfcab below
    // t_wrp so that the recovery waits out write recovery instead
    set_register(REG_TIMING_REF, {6'd0, 10'd24, 6'd0, 10'd30});
    wait_settled();
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge mclk);
      #0.01;
      condition = u_dram.wr_cycle.size() > 0 && (waited > 2000 || read_beat_between());
    end
    if (!condition) fail("testbench found no WR in flight to reset in");
    #0.24 mclk_rst_n = 0;
    #0.5 mclk_rst_n = 1;
    wait_reopen();
    wait_mclk(400);
    traffic_on = 0;
    wait_drained();

    // the copy after the reset keeps the programmed t_refi and t_wdata
    refreshes = stat_refresh;
    wait_mclk(2 * 1755 + 300);
    if (stat_refresh - refreshes < 2) fail("refresh did not run at the programmed t_refi after the mclk resets");
    check_register(REG_REFRESH);
    check_register(REG_TIMING_TURN);
    if (stat_error_reads == 0 || stat_error_writes == 0)
      fail($sformatf("the resets cut short %0d reads and %0d writes, both are needed", stat_error_reads, stat_error_writes));
    reset_mclk_long_timing();
    finish_test("three mclk resets in traffic (between read beats, write beats with a command held, a short pulse with WR data due and t_rfcab below t_wrp), error answers, PREA, copy of t_refi and t_wdata; mclk resets right after an ACT, RD, WR or REFPB whose t_ras, t_rtp, t_rfcpb, t_rrd, t_faw, t_wtr, t_rtw or t_ccd runs past the recovery");
  endtask

  // One mclk reset of two cycles right after the command that ends the
  // first request, then the second request from the first cycle that the
  // ports allow. The DRAM keeps its timing through the reset, so the PREA of
  // the recovery and the commands of the second request are held to the
  // rules of the commands shown before it.
  task automatic mclk_reset_after(logic [2:0] op, int count, int first_port, bit first_write, logic [35:0] first_address,
                                  int first_length, logic [23:0] first_stride, int second_port, bit second_write,
                                  logic [35:0] second_address);
    int seen;
    bit condition;
    wait_drained();
    seen = stat_commands[op];
    void'(plan(first_port, first_write, first_address, 0, first_length, first_stride, 0));
    condition = 0;
    for (int waited = 0; waited < 3000 && !condition; waited++) begin
      @(posedge mclk);
      #0.01;
      condition = stat_commands[op] >= seen + count;
    end
    if (!condition) fail($sformatf("testbench saw no %0d commands of opcode %0d to reset after", count, op));
    #0.3 mclk_rst_n = 0;
    wait_mclk(2);
    #0.3 mclk_rst_n = 1;
    void'(plan(second_port, second_write, second_address, 0, 0, 24'd0, 0));
    wait_reopen();
    wait_drained();
  endtask

  // Timing values far above the recovery wait: no LPDDR5X part needs them,
  // but the registers allow them. t_wrp and t_rfcab of 10 keep the recovery
  // short.
  task automatic reset_mclk_long_timing();
    logic [31:0] column;
    logic [31:0] turn;
    int refreshed;
    int refreshes;
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    set_register(REG_TIMING_TURN, reg_default(REG_TIMING_TURN));
    set_register(REG_TIMING_REF, {6'd0, 10'd126, 6'd0, 10'd10});
    column = {8'd18, 8'd10, 8'd8, 8'd2};
    set_register(REG_TIMING_COL, column);
    wait_settled();

    // tRAS 250: ACT of bank 3, then PREA
    set_register(REG_TIMING_ACT, {8'd5, 8'd250, 8'd17, 8'd17});
    wait_settled();
    mclk_reset_after(OP_ACT, 1, 0, 0, make_addr(0, 1900, 3, 0), 0, 24'd0, 1, 0, make_addr(1, 1901, 5, 0));
    set_register(REG_TIMING_ACT, reg_default(REG_TIMING_ACT));

    // t_rtp 200: RD of bank 3, then PREA
    set_register(REG_TIMING_COL, {8'd18, 8'd10, 8'd200, 8'd2});
    wait_settled();
    mclk_reset_after(OP_RD, 1, 0, 0, make_addr(0, 1902, 3, 0), 0, 24'd0, 1, 0, make_addr(1, 1903, 5, 0));

    // tRRD 200: ACT, then the ACT of the second request
    set_register(REG_TIMING_COL, column);
    set_register(REG_TIMING_ACT, {8'd200, 8'd38, 8'd17, 8'd17});
    wait_settled();
    mclk_reset_after(OP_ACT, 1, 0, 0, make_addr(0, 1904, 3, 0), 0, 24'd0, 1, 0, make_addr(1, 1905, 5, 0));
    set_register(REG_TIMING_ACT, reg_default(REG_TIMING_ACT));

    // tFAW 255: four ACTs of one request, then a fifth
    set_register(REG_TIMING_COL, {8'd255, 8'd10, 8'd8, 8'd2});
    wait_settled();
    mclk_reset_after(OP_ACT, 4, 0, 0, make_addr(0, 1906, 8, 0), 3, 24'h00_1000, 1, 0, make_addr(1, 1907, 5, 0));
    set_register(REG_TIMING_COL, column);

    // t_wtr 250: WR, then the RD of the second request
    turn = reg_default(REG_TIMING_TURN);
    turn[15:8] = 8'd250;
    set_register(REG_TIMING_TURN, turn);
    wait_settled();
    mclk_reset_after(OP_WR, 1, 0, 1, make_addr(0, 1908, 3, 0), 0, 24'd0, 1, 0, make_addr(1, 1909, 5, 0));

    // t_rtw 200: RD, then the WR of the second request
    turn = reg_default(REG_TIMING_TURN);
    turn[7:0] = 8'd200;
    set_register(REG_TIMING_TURN, turn);
    wait_settled();
    mclk_reset_after(OP_RD, 1, 0, 0, make_addr(0, 1910, 3, 0), 0, 24'd0, 1, 1, make_addr(1, 1911, 5, 0));
    set_register(REG_TIMING_TURN, reg_default(REG_TIMING_TURN));

    // t_ccd 150: RD, then the RD of the second request
    set_register(REG_TIMING_COL, {8'd18, 8'd10, 8'd8, 8'd150});
    wait_settled();
    mclk_reset_after(OP_RD, 1, 0, 0, make_addr(0, 1912, 3, 0), 0, 24'd0, 1, 0, make_addr(1, 1913, 5, 0));
    set_register(REG_TIMING_COL, column);

    // t_rfcpb 600 in per-bank refresh every 300 cycles: REFPB, then an ACT to its bank
    set_register(REG_TIMING_REF, {6'd0, 10'd600, 6'd0, 10'd50});
    set_register(REG_REFRESH, refresh_value(300, 1, 1));
    wait_settled();
    wait_drained();
    refreshes = stat_commands[OP_REFPB];
    while (stat_commands[OP_REFPB] == refreshes) begin
      @(posedge mclk);
      #0.01;
    end
    refreshed = 0;
    for (int bank = 1; bank < 16; bank++) if (u_dram.t_refpb[bank] > u_dram.t_refpb[refreshed]) refreshed = bank;
    #0.3 mclk_rst_n = 0;
    wait_mclk(2);
    #0.3 mclk_rst_n = 1;
    void'(plan(1, 0, make_addr(1, 1915, refreshed, 0), 0, 0, 24'd0, 0));
    wait_reopen();
    wait_drained();

    set_register(REG_REFRESH, refresh_value(3510, 1, 0));
    wait_settled();
    set_register(REG_TIMING_COL, reg_default(REG_TIMING_COL));
    set_register(REG_TIMING_REF, reg_default(REG_TIMING_REF));
    set_register(REG_REFRESH, reg_default(REG_REFRESH));
    wait_settled();
  endtask

  task automatic reset_fclk();
    int refreshes;
    bit condition;
    int race_reads [PORTS];
    watchdog_ns = 90000.0;
    set_register(REG_REFRESH, refresh_value(1000, 0, 1));
    wait_settled();
    traffic_on = 1;
    // the interval that runs when t_refi lands ends on the old value
    refreshes = stat_refresh;
    while (stat_refresh == refreshes) @(posedge mclk);
    wait_mclk(300);

    // a WR shown with its data still to come, with a write burst half given where possible
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge mclk);
      #0.01;
      condition = u_dram.wr_cycle.size() > 0 && (waited > 2000 || write_beat_between());
    end
    if (!condition) fail("testbench found no WR in flight to reset in");
    #0.19 fclk_rst_n = 0;
    refreshes = stat_refresh;
    wait_mclk(1300);
    if (stat_refresh == refreshes) fail("no refresh while fclk_rst_n was asserted");
    @(posedge fclk);
    #0.4 fclk_rst_n = 1;
    wait_mclk(800);

    // a short reset between the two beats of a read burst on a port, with RDs in flight
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge fclk);
      #0.01;
      condition = u_dram.rd_cycle.size() > 0 && read_beat_between();
    end
    if (!condition) fail("testbench found no read burst half returned to reset in");
    #0.29 fclk_rst_n = 0;
    wait_fclk(20);
    #0.7 fclk_rst_n = 1;
    wait_mclk(800);

    traffic_on = 0;
    wait_drained();

    // One read per port on an idle channel, then the reset 50 ps before an fclk edge once all four are queued. The
    // command FIFOs are empty, and their write sides take the reset in the same mclk cycle as the mclk side sees it.
    for (int port = 0; port < PORTS; port++) begin
      race_reads[port] = plan(port, 0, make_addr(port, traffic_row_base, port, 8), 0, 0, 24'd0, 0);
    end
    for (int port = 0; port < PORTS; port++) begin
      while (rq_accept_ns[race_reads[port]] == 0.0 || mclk_cycle < entry_bound(race_reads[port])) @(posedge mclk);
    end
    @(posedge fclk);
    #1.2 fclk_rst_n = 0;
    wait_fclk(20);
    #0.7 fclk_rst_n = 1;
    wait_mclk(800);
    wait_drained();

    reset_fclk_register_write('{23});
    reset_fclk_register_write('{20, 26});
    set_register(REG_TIMING_ACT, reg_default(REG_TIMING_ACT));
    wait_settled();
    reset_fclk_short_pulses();
    finish_test("three fclk resets (in traffic with WR data due, in traffic between read beats, idle 50 ps before an fclk edge with a read just queued on each port), WR data and refresh through the reset, drain before ready; t_rcd written once and twice during an fclk reset; pulses of 1 to 625 ps in traffic at an mclk of 533 and 200 MHz, idle at 200 and 625 MHz");
  endtask

  function automatic logic [31:0] act_with_rcd(int rcd);
    logic [31:0] value;
    value = reg_default(REG_TIMING_ACT);
    value[7:0] = 8'(rcd);
    return value;
  endfunction

  // t_rcd written while fclk_rst_n is asserted, more than 100 ns before the
  // release, and a read to a closed bank presented from the first cycle
  // after it. Its ACT and RD must keep the last t_rcd written.
  task automatic reset_fclk_register_write(int values [$]);
    set_register(REG_TIMING_ACT, act_with_rcd(14));
    wait_settled();
    wait_drained();
    @(posedge fclk);
    #0.3 fclk_rst_n = 0;
    wait_mclk(20);
    foreach (values[index]) set_register(REG_TIMING_ACT, act_with_rcd(values[index]));
    #120;
    @(posedge fclk);
    #0.4 fclk_rst_n = 1;
    void'(plan(0, 0, make_addr(0, 1800 + values.size(), 9, 0), 0, 0, 24'd0, 0));
    wait_drained();
  endtask

  // Every port must raise P_cmd_ready again after a reset of fclk
  task automatic wait_ports_open(real limit_ns, string what);
    bit seen [PORTS];
    real start;
    start = now_ns();
    seen = '{default: 0};
    while (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
      @(posedge fclk);
      for (int port = 0; port < PORTS; port++) if (cmd_ready[port]) seen[port] = 1;
      if (now_ns() - start > limit_ns) begin
        fail($sformatf("ports%s%s%s%s still closed %0.0f ns after %s", seen[0] ? "" : " dec", seen[1] ? "" : " dsp",
                       seen[2] ? "" : " gpu", seen[3] ? "" : " cpu", now_ns() - start, what));
        return;
      end
    end
    $display("ports open %0.0f ns after %s", now_ns() - start, what);
  endtask

  task automatic fclk_pulse(int width_ps);
    fclk_rst_n = 0;
    #(real'(width_ps) / 1000.0);
    fclk_rst_n = 1;
  endtask

  // Pulses of random width and phase in random traffic, each once the ports
  // have opened again
  task automatic fclk_pulses_in_traffic(int count, int least_gap, int most_gap);
    int width;
    traffic_on = 1;
    for (int pulse = 0; pulse < count; pulse++) begin
      wait_mclk(random_range(least_gap, most_gap));
      @(posedge fclk);
      #(real'(random_range(0, 1249)) / 1000.0);
      width = random_range(1, 625);
      fclk_pulse(width);
      wait_ports_open(3000.0, $sformatf("a %0d ps fclk_rst_n pulse in traffic at an mclk period of %0.3f ns", width, mclk_period_ns));
    end
    traffic_on = 0;
    wait_drained();
  endtask

  // Pulses of fclk_rst_n shorter than an fclk cycle with mclk slower than
  // fclk: in traffic at 533 MHz (or +slow_mclk_ns) and at 200 MHz, with
  // random width and phase, then on idle ports at 200 MHz and just after an
  // mclk edge at 625 MHz. The DRAM model fails any RD or WR of a discarded
  // request later than 4 mclk cycles after the assertion.
  task automatic reset_fclk_short_pulses();
    real slow;
    if (!$value$plusargs("slow_mclk_ns=%f", slow)) slow = 1.875;
    set_mclk_period(slow);
    traffic_rows = 4;
    traffic_max_length = 15;
    traffic_max_height = 3;
    traffic_write_percent = 50;
    fclk_pulses_in_traffic(12, 150, 400);
    set_mclk_period(5.0);
    fclk_pulses_in_traffic(8, 40, 120);

    for (int phase = 0; phase < 8; phase++) begin
      wait_mclk(20);
      #(0.6 * phase);
      fclk_pulse(300);
      wait_ports_open(3000.0, $sformatf("a 300 ps fclk_rst_n pulse %0.1f ns after an mclk edge at 200 MHz", 0.6 * phase));
    end
    set_mclk_period(1.6);
    for (int phase = 0; phase < 4; phase++) begin
      wait_mclk(20);
      #(0.02 + 0.16 * phase);
      fclk_pulse(50);
      wait_ports_open(3000.0, $sformatf("a 50 ps fclk_rst_n pulse %0.2f ns after an mclk edge at 625 MHz", 0.02 + 0.16 * phase));
    end
    set_mclk_period(run_mclk_period_ns);
    for (int port = 0; port < PORTS; port++) void'(plan(port, 0, make_addr(port, 1810, 4 * port + 2, 0), 3, 0, 24'd0, 0));
    wait_drained();
  endtask

  task automatic reset_rclk();
    int ticket;
    int refreshes;
    watchdog_ns = 30000.0;
    set_register(REG_REFRESH, refresh_value(5000, 0, 1));
    wait_settled();
    traffic_on = 1;
    wait_mclk(300);
    for (int delay = 0; delay < 4; delay++) begin
      set_register(REG_TIMING_TURN, {8'd19, 8'd10, 8'(24 + delay), 8'd12});
      repeat (delay) @(posedge mclk);
      #0.1 rclk_rst_n = 0;
      // a read held through the reset is the access in the first cycle after it
      reg_hold_in_reset = 1;
      ticket = register_post(0, REG_TIMING_TURN, 32'd0);
      #(25.0 + 2.5 * delay) rclk_rst_n = 1;
      register_wait(ticket);
      reg_hold_in_reset = 0;
      check_register(REG_REFRESH);
      wait_mclk(200);
    end
    wait_settled();
    refreshes = stat_refresh;
    wait_mclk(3510 + 300);
    if (stat_refresh == refreshes) fail("no refresh after the rclk resets");
    traffic_on = 0;
    wait_drained();
    reset_rclk_write_data();
    finish_test("four rclk resets 0 to 3 mclk cycles after a register write, traffic running, defaults read back and in force, a read held through the reset; an rclk reset with WRs waiting for their data at t_wdata 31");
  endtask

  // Write streams on every port over six banks with t_wdata 31, then an rclk
  // reset of three cycles while at least two WRs wait for their data. The
  // copy of the defaults brings t_wdata back to 10 under the waiting WRs.
  task automatic reset_rclk_write_data();
    bit condition;
    set_register(REG_TIMING_TURN, {8'd19, 8'd31, 8'd23, 8'd12});
    wait_settled();
    check_register(REG_STATUS);
    traffic_write_percent = 100;
    traffic_max_length = 15;
    traffic_max_height = 0;
    traffic_banks = 6;
    traffic_on = 1;
    wait_mclk(400);
    condition = 0;
    for (int waited = 0; waited < 4000 && !condition; waited++) begin
      @(posedge mclk);
      #0.01;
      condition = u_dram.wr_cycle.size() >= 2;
    end
    if (!condition) fail("testbench found no two WRs waiting for their data to reset in");
    #0.3 rclk_rst_n = 0;
    #(3.0 * rclk_period_ns) rclk_rst_n = 1;
    wait_mclk(1500);
    traffic_on = 0;
    wait_drained();
    check_register(REG_TIMING_TURN);
    traffic_banks = 16;
  endtask

  // Starvation: a class-3 page-hit stream against a class-0 miss to its bank,
  // and a starved write that read-to-write turnaround would hold off
  task automatic test_starve();
    int rid;
    watchdog_ns = 40000.0;
    set_register(REG_REFRESH, refresh_value(800, 0, 1));
    set_register(REG_STARVE, {8'd4, 8'd32, 8'd8, 8'd16});
    wait_settled();

    void'(plan(2, 0, make_addr(2, 256, 3, 0), 63, 15, 24'd0, 3));
    wait_mclk(150);
    rid = plan(3, 0, make_addr(3, 512, 3, 7), 0, 0, 24'd0, 0);
    rq_starve_limit[rid] = 4;
    wait_drained();

    set_register(REG_STARVE, {8'd2, 8'd32, 8'd8, 8'd16});
    wait_settled();
    void'(plan(3, 0, make_addr(3, 300, 9, 0), 0, 0, 24'd0, 0));
    wait_drained();
    for (int request = 0; request < 2; request++) begin
      void'(plan(0, 0, make_addr(0, 16, 0, 0), 63, 3, 24'h00_1000, 3));
      void'(plan(1, 0, make_addr(1, 32, 4, 0), 63, 3, 24'h00_1000, 3));
    end
    wait_mclk(200);
    rid = plan(3, 1, make_addr(3, 300, 9, 5), 0, 0, 24'd0, 0, 0);
    rq_starve_limit[rid] = 2;
    wait_drained();
    if (starve_checked != 2) fail($sformatf("%0d of 2 starved requests checked", starve_checked));
    test_page_streams();
    test_page_entries();
    test_tie_order();
    test_round_robin();
    test_class_force();
    test_mixed_class_hits(24, 8);
    test_mixed_class_hits(80, 8);
    finish_test("class-0 read behind a class-3 page-hit stream to its bank, class-0 write behind class-3 reads of eight banks, starvation bound and refresh spacing; page-hit streams of every port to four banks each under the closed-page policy keep their rows open, and so does a single hit in each queue entry of every port; equal page hits of the four ports issue oldest first; equal keys of two to four ports (page-hit RDs, starved page-hit RDs, ACTs after a REFAB) go round robin from the port after the one granted last; page-hit RDs of the ports tied in age issue by the class in force, with classes forced up and down in the QOS register, class bits without the force bit, a forced class equal to another port's requested class, and the force cleared again; page hits of two ports with classes alternating within each port at one RD every two cycles, read latency 24 and 80");
  endtask

  // Page-hit reads of dec and dsp, each in an open row of its own bank, in
  // requests of 64 bursts (8 lines of 8 at stride 0) with four outstanding.
  // dec's requests alternate between classes 1 and 3 and dsp's between 3
  // and 1, and read data returns in order at a fixed latency. Every window
  // of 100 RDs must take at most 200 cycles. A port whose later class-3
  // request overtakes its own class-1 request fills its reorder buffer
  // behind the older burst, which costs cycles once the latency reaches
  // about 60.
  task automatic test_mixed_class_hits(int latency, int count);
    int requests [2];
    int worst;
    default_registers();
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    wait_settled();
    read_latency = latency;
    void'(plan(0, 0, make_addr(0, 1700, 2, 0), 0, 0, 24'd0, 0));
    void'(plan(1, 0, make_addr(1, 1701, 6, 0), 0, 0, 24'd0, 0));
    wait_drained();

    throughput_time.delete();
    throughput_ok.delete();
    throughput_active = 1;
    requests = '{0, 0};
    while (requests[0] < count || requests[1] < count) begin
      @(posedge fclk);
      for (int port = 0; port < 2; port++) begin
        if (requests[port] < count && plan_queue[port].size() + outstanding_reads[port].size() < 4) begin
          void'(plan(port, 0, make_addr(port, 1700 + port, 2 + 4 * port, 0), 7, 7, 24'd0, (requests[port] + port) % 2 == 0 ? 1 : 3));
          requests[port]++;
        end
      end
    end
    wait_drained();
    throughput_active = 0;
    worst = throughput_figure();
    if (worst < 0) fail("testbench: no window of 100 page-hit RDs from dec and dsp");
    if (worst > 200)
      fail($sformatf("page hits of dec and dsp with classes alternating within each port, read latency %0d: a window of 100 RDs took %0d mclk cycles, at most 200 allowed",
                     latency, worst));
    read_latency = READ_LATENCY;
    set_register(REG_REFRESH, reg_default(REG_REFRESH));
    wait_settled();
  endtask


  // Closed-page policy: every port streams page hits to four banks of its
  // own, and each bank keeps its row open until the last RD of its stream
  task automatic test_page_streams();
    longint first_read;
    longint last_read;
    int activates;
    int closes;
    int streams;
    set_register(REG_REFRESH, refresh_value(800, 0, 0));
    set_register(REG_PAGE, 32'd1);
    wait_settled();
    wait_mclk(100);
    clear_command_log();
    command_log_active = 1;
    for (int port = 0; port < PORTS; port++) void'(plan(port, 0, make_addr(port, 600, 4 * port, 0), 15, 3, 24'h00_1000, 1));
    wait_drained();
    command_log_active = 0;
    // the last bank of each stream must close once its last RD has issued
    wait_mclk(100);

    streams = 0;
    for (int bank = 0; bank < 16; bank++) begin
      first_read = -1;
      last_read = -1;
      activates = 0;
      closes = 0;
      foreach (log_cycle[index]) begin
        if (log_op[index] == OP_PREA) fail("testbench: PREA while refresh is disabled");
        if (log_bank[index] != bank) continue;
        if (log_op[index] == OP_ACT) activates++;
        if (log_op[index] == OP_RD) begin
          if (first_read < 0) first_read = log_cycle[index];
          last_read = log_cycle[index];
        end
      end
      foreach (log_cycle[index]) begin
        if (log_bank[index] == bank && log_op[index] == OP_PRE && log_cycle[index] >= first_read && log_cycle[index] <= last_read)
          closes++;
      end
      if (first_read < 0) continue;
      streams++;
      if (activates != 1 || closes != 0)
        fail($sformatf("close-page policy: bank %0d got %0d ACT and %0d PRE while its stream of page hits waited", bank, activates, closes));
    end
    if (streams != 16) fail($sformatf("testbench: %0d of 16 banks saw a stream", streams));

    // random traffic under the closed-page policy
    traffic_rows = 3;
    traffic_max_length = 7;
    traffic_on = 1;
    wait_mclk(2000);
    traffic_on = 0;
    wait_drained();
    set_register(REG_PAGE, 32'd0);
    set_register(REG_REFRESH, refresh_value(800, 0, 1));
    wait_settled();
  endtask

  // Same-address order within a port, order through the write response across
  // ports, and bursts that enter their queue in ACT, PRE and PREA cycles
  task automatic test_hazard();
    logic [35:0] address;
    logic [35:0] target;
    logic [23:0] stride;
    int rid;
    int count [8][4];
    int offset;
    int row;
    int rid_second;
    longint refab;
    longint gap;
    watchdog_ns = 80000.0;

    for (int port = 0; port < PORTS; port++) begin
      address = make_addr(port, 300, 2 + 3 * port, 10 + port);
      void'(plan(port, 1, address, 0, 0, 24'd0, 1, 0));
      void'(plan(port, 0, address, 0, 0, 24'd0, 1));
      void'(plan(port, 1, address, 0, 0, 24'd0, 2, 1));
      void'(plan(port, 1, address, 0, 0, 24'd0, 0, 2));
      void'(plan(port, 0, address, 0, 0, 24'd0, 3));
      void'(plan(port, 0, address, 1, 0, 24'd0, 0));
      void'(plan(port, 1, address, 0, 0, 24'd0, 1, 4));
      void'(plan(port, 1, address, 0, 3, 24'd0, 2, 1));
      void'(plan(port, 0, address, 0, 3, 24'd0, 2));
      void'(plan(port, 1, address, 3, 2, 24'd128, 1, 2));
      void'(plan(port, 0, address, 3, 2, 24'd128, 1));
      void'(plan(port, 1, address, 0, 0, 24'd0, 0, 3));
      void'(plan(port, 0, address, 7, 0, 24'd0, 0));
      void'(plan(port, 0, make_addr(port, 301, 2 + 3 * port, 10), 0, 0, 24'd0, 0));
      void'(plan(port, 1, make_addr(port, 301, 2 + 3 * port, 10), 1, 1, 24'h01_0000, 3, 1));
      void'(plan(port, 0, make_addr(port, 300, 2 + 3 * port, 10), 1, 1, 24'h01_0000, 3));
    end
    wait_drained();

    // A read that another port starts on a write response sees the data
    for (int trial = 0; trial < 4; trial++) begin
      void'(plan(0, 0, make_addr(0, 400, 5, 0), 0, 0, 24'd0, 0));
      wait_drained();
      address = make_addr(0, 390 + trial, 2, 3);
      target = make_addr(0, 400, 5, 3);
      stride = 24'(target[33:0] - address[33:0]);
      rid = plan(0, 1, address, 0, 1, stride, trial % 4, trial % 3);
      while (rq_state[rid] != RQ_ANSWERED) @(posedge fclk);
      void'(plan(1 + trial % 3, 0, address, 0, 1, stride, 3));
      wait_drained();
    end

    // Bursts whose queue entry is swept across the cycles in which bank 3
    // gets a PRE and an ACT for another port's miss, or a refresh PREA
    set_register(REG_TIMING_REF, {6'd0, 10'd30, 6'd0, 10'd40});
    set_register(REG_REFRESH, refresh_value(3000, 0, 1));
    wait_settled();
    bank_event_active = 1;
    void'(plan(1, 0, make_addr(0, 8, 3, 0), 0, 0, 24'd0, 3));
    wait_drained();
    for (int trial = 0; trial < 24; trial++) begin
      // dsp moves bank 3 between rows 7 and 8; gpu follows to the row being
      // closed and cpu to the row being opened
      row = 7 + (trial + 1) % 2;
      void'(plan(1, 0, make_addr(0, row, 3, trial), 0, 0, 24'd0, 3));
      fork
        begin
          wait_fclk(trial % 6);
          rid = plan(2, 0, make_addr(0, 15 - row, 3, 20 + trial), 0, 0, 24'd0, 0);
          rq_latency_probe[rid] = 2;
        end
        begin
          wait_fclk(8 + trial % 12);
          rid_second = plan(3, 0, make_addr(0, row, 3, 40 + trial), 0, 0, 24'd0, 0);
          rq_latency_probe[rid_second] = 2;
        end
      join
      wait_drained();
    end
    set_register(REG_REFRESH, refresh_value(200, 0, 1));
    wait_settled();
    gap = 19;
    for (int lead = 0; lead < 12; lead++) begin
      // row 8 open when the next refresh falls due
      refab = u_dram.last_refab;
      while (u_dram.last_refab == refab) @(posedge mclk);
      if (u_dram.last_prea > refab) gap = u_dram.last_refab - u_dram.last_prea;
      while (mclk_cycle < u_dram.last_refab + 45) @(posedge mclk);
      void'(plan(3, 0, make_addr(0, 8, 3, 2), 0, 0, 24'd0, 0));
      wait_drained();
      while (mclk_cycle < u_dram.last_refab + 200 - gap - 2 - lead) @(posedge mclk);
      rid = plan(2, 0, make_addr(0, 8, 3, 50 + lead), 0, 0, 24'd0, 0);
      rq_latency_probe[rid] = 2;
      wait_drained();
    end
    bank_event_active = 0;

    for (int op = 0; op < 8; op++) for (int index = 0; index < 4; index++) count[op][index] = 0;
    foreach (entry_record[entry]) begin
      foreach (bank_event_cycle[event_index]) begin
        offset = int'(bank_event_cycle[event_index] - entry_record[entry]);
        if (offset >= -1 && offset <= 2) count[bank_event_op[event_index]][offset + 1]++;
      end
    end
    $display("queue entries against bank-3 commands shown -1, 0, 1, 2 cycles later: ACT %0d %0d %0d %0d, PRE %0d %0d %0d %0d, PREA %0d %0d %0d %0d, of %0d probes",
             count[1][0], count[1][1], count[1][2], count[1][3], count[4][0], count[4][1], count[4][2], count[4][3],
             count[5][0], count[5][1], count[5][2], count[5][3], entry_record.size());
    for (int op = 1; op <= 5; op += (op == 1) ? 3 : 1) begin
      if (count[op][0] + count[op][1] + count[op][2] + count[op][3] == 0)
        fail($sformatf("no queue entry met a %s of its bank", op == 1 ? "ACT" : op == 4 ? "PRE" : "PREA"));
    end
    default_registers();
    wait_settled();

    // 2-D extremes share this run
    twod_cases();
    finish_test($sformatf("same-address order within ports, order by write response across ports, %0d queue entries against bank-3 ACT, PRE and PREA; 2-D lengths 1 and 256, heights 1 to 4096, strides 0, small, overlapping, row and bank crossing, largest, wrap of the burst address, channel bits ignored",
                          entry_record.size()));
  endtask

  // Registers: defaults, read-back, unmapped addresses, writes in traffic
  task automatic test_regs();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    watchdog_ns = 40000.0;
    unmapped = '{16'h008, 16'h00C, 16'h024, 16'h028, 16'h02C, 16'h03C, 16'h040, 16'h100, 16'h1000, 16'h8010, 16'hFFFC};

    check_register(REG_ID);
    check_register(REG_STATUS);
    foreach (reg_shadow[address]) check_register(address);
    foreach (unmapped[index]) begin
      check_register(unmapped[index]);
      set_register(unmapped[index], 32'hFFFF_FFFF);
      check_register(unmapped[index]);
    end
    set_register(REG_ID, 32'd0);
    check_register(REG_ID);
    register_access(0, REG_TIMING_ACT | 16'd3, 32'd0, data);
    register_access(0, REG_STARVE | 16'd1, 32'd0, data);

    // unused bits read as zero
    foreach (reg_shadow[address]) begin
      set_register(address, 32'hFFFF_FFFF);
      check_register(address);
    end
    default_registers();
    foreach (reg_shadow[address]) check_register(address);

    // back-to-back requests, and copy_pending clearing
    void'(register_post(1, REG_PAGE, 32'd1));
    void'(register_post(0, REG_PAGE, 32'd0, 1));
    void'(register_post(1, REG_PAGE, 32'd0, 1));
    register_wait(register_post(0, REG_STATUS, 32'd0, 1));
    for (int poll = 0; poll < 6; poll++) check_register(REG_STATUS);
    wait_settled();

    // writes in traffic
    traffic_rows = 4;
    traffic_on = 1;
    for (int step = 0; step < 3; step++) begin
      random_timing();
      wait_mclk(400);
    end
    set_register(REG_PAGE, 32'd1);
    wait_mclk(800);
    set_register(REG_PAGE, 32'd0);
    test_per_bank_refresh();
    set_register(REG_REFRESH, refresh_value(700, 0, 1));
    set_register(REG_QOS, 32'h0000_7654);
    set_register(REG_STARVE, 32'h0102_0304);
    check_register(REG_QOS);
    check_register(REG_STARVE);
    wait_mclk(900);
    default_registers();
    traffic_on = 0;
    wait_drained();
    foreach (reg_shadow[address]) check_register(address);
    check_register(REG_STATUS);
    test_wdata_change();
    test_copy_slow_mclk();
    finish_test("defaults, read-back with unused bits, unmapped and read-only addresses, address bits 1:0, back-to-back requests, copy_pending, timing, page, 17 per-bank refreshes, refresh off, QoS and starvation writes in traffic, t_wdata 4, 31, 9 and 10 set between bursts of writes; t_rcd raised six times, by one write or two back to back, at an mclk of 40 MHz, in force once copy_pending reads 0 and within the copy bound");
  endtask

  // Register copy with mclk slower than rclk: t_rcd raised by a single write
  // or by two back to back, each at another rclk phase to mclk. A read to a
  // row not open follows once copy_pending reads 0, or once the copy bound has
  // passed, and its ACT and RD must keep the new t_rcd.
  task automatic test_copy_slow_mclk();
    logic [31:0] status;
    int polls;
    set_mclk_period(25.0);
    wait_mclk(4);
    for (int trial = 0; trial < 6; trial++) begin
      repeat (trial) @(posedge rclk);
      if (trial % 2 == 1) void'(register_post(1, REG_TIMING_ACT, act_with_rcd(18 + 2 * trial)));
      register_wait(register_post(1, REG_TIMING_ACT, act_with_rcd(19 + 2 * trial), trial % 2 == 1));
      if (trial < 4) begin
        polls = 0;
        do begin
          register_access(0, REG_STATUS, 32'd0, status);
          polls++;
        end while (status[0] && polls < 40);
      end else begin
        wait_settled();
      end
      wait_issued(plan(trial % PORTS, 0, make_addr(trial % PORTS, 1830 + trial, 11, 0), 0, 0, 24'd0, 0));
    end
    wait_drained();
    set_register(REG_TIMING_ACT, reg_default(REG_TIMING_ACT));
    wait_settled();
    set_mclk_period(run_mclk_period_ns);
  endtask

  // t_wdata changed between bursts of writes, with no WR waiting for its
  // data, and in force for the writes that follow
  task automatic test_wdata_change();
    int values [4] = '{4, 31, 9, 10};
    foreach (values[index]) begin
      set_register(REG_TIMING_TURN, {8'd19, 8'(values[index]), 8'd23, 8'd12});
      wait_settled();
      void'(plan(0, 1, make_addr(0, 820, 6, 0), 31, 1, 24'h00_0040, 0, 1));
      void'(plan(1, 1, make_addr(1, 821, 7, 0), 31, 1, 24'h00_0040, 0, 2));
      void'(plan(2, 0, make_addr(2, 822, 8, 0), 31, 0, 24'd0, 0));
      wait_drained();
    end
  endtask

  // 2-D extremes
  task automatic test_twod();
    watchdog_ns = 40000.0;
    twod_cases();
    finish_test("lengths 1 and 256, heights 1 to 4096, strides 0, small, overlapping, row and bank crossing, largest, wrap of the burst address, channel bits ignored");
  endtask

  task automatic twod_cases();
    logic [35:0] address;
    // one line of 256 bursts across banks and a row boundary
    address = make_addr(0, 700, 15, 32);
    void'(plan(0, 1, address, 255, 0, 24'd0, 2, 1));
    void'(plan(0, 0, address, 255, 0, 24'd0, 2));
    address[35:34] = 2'b11;
    void'(plan(0, 0, address, 255, 0, 24'd0, 1));
    void'(plan(0, 1, make_addr(0, 710, 1, 63), 0, 0, 24'd0, 0, 0));
    void'(plan(0, 0, make_addr(0, 710, 1, 63), 0, 0, 24'd0, 0));
    // 4096 lines of one burst
    void'(plan(1, 0, make_addr(1, 720, 0, 0), 0, 4095, 24'd64, 1));
    // lines of 256 bursts written over each other with stride 0, overlapping lines
    void'(plan(2, 1, make_addr(2, 730, 4, 0), 255, 2, 24'd0, 1, 1));
    void'(plan(2, 0, make_addr(2, 730, 4, 0), 255, 2, 24'd0, 1));
    void'(plan(2, 1, make_addr(2, 740, 6, 60), 7, 5, 24'd192, 0, 2));
    void'(plan(2, 0, make_addr(2, 740, 6, 60), 7, 5, 24'd192, 0));
    // strides that cross rows and banks, and the largest stride
    void'(plan(3, 1, make_addr(3, 750, 2, 5), 1, 3, 24'h01_1040, 0, 0));
    void'(plan(3, 0, make_addr(3, 750, 2, 5), 1, 3, 24'h01_1040, 0));
    void'(plan(3, 1, make_addr(3, 760, 2, 5), 1, 3, 24'hFF_FFC0, 0, 1));
    void'(plan(3, 0, make_addr(3, 760, 2, 5), 1, 3, 24'hFF_FFC0, 0));
    // the 28-bit burst address wraps from the top of the cpu region to the bottom of dec's
    address = {2'b01, 28'hFFF_FFFA, 6'd0};
    void'(plan(3, 1, address, 3, 2, 24'd256, 2, 1));
    void'(plan(3, 0, address, 3, 2, 24'd256, 2));
    void'(plan(3, 0, make_addr(0, 0, 0, 0), 5, 0, 24'd0, 2));
    wait_drained();
  endtask

  function automatic bit writes_held();
    if (pending_total != 0) return 0;
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_writes[port].size() != MAX_OUTSTANDING || plan_queue[port].size() != 1) return 0;
    end
    return 1;
  endfunction

  // Full write buffer and full reorder buffers
  task automatic test_full();
    watchdog_ns = 40000.0;
    for (int port = 0; port < PORTS; port++) wresp_ready_percent[port] = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int request = 0; request < 8; request++) begin
        void'(plan(port, 1, make_addr(port, 1000 + 8 * request, (4 * port + request) % 16, request), 0, 7, 24'h01_1040, 0, request % 3));
      end
      void'(plan(port, 0, make_addr(port, 1000, (4 * port) % 16, 0), 0, 0, 24'd0, 0));
    end
    while (!writes_held()) @(posedge mclk);
    // responses held: every port keeps 8 writes and no ready
    wait_mclk(300);
    for (int port = 0; port < PORTS; port++) wresp_ready_percent[port] = 20;
    wait_drained();
    for (int port = 0; port < PORTS; port++) wresp_ready_percent[port] = 100;
    $display("write buffer: at most %0d bursts between data and WR, per port %0d %0d %0d %0d", write_buffer_max,
             write_port_max[0], write_port_max[1], write_port_max[2], write_port_max[3]);
    if (write_buffer_max < 56) fail($sformatf("the write buffer filled to only %0d of %0d bursts", write_buffer_max, WRITE_BUFFER_SLOTS));

    for (int port = 0; port < PORTS; port++) read_ready_percent[port] = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int request = 0; request < 6; request++) begin
        void'(plan(port, 0, make_addr(port, 1200 + request, (port + request) % 16, 0), 15, 0, 24'd0, 1));
      end
    end
    wait_mclk(1500);
    for (int port = 0; port < PORTS; port++) read_ready_percent[port] = 40;
    wait_drained();
    $display("reorder buffers: at most %0d %0d %0d %0d bursts issued and not returned", rob_max[0], rob_max[1], rob_max[2], rob_max[3]);
    for (int port = 0; port < PORTS; port++) begin
      if (rob_max[port] < 24) fail($sformatf("port %0d reorder buffer filled to only %0d of %0d bursts", port, rob_max[port], ROB_BURSTS));
      read_ready_percent[port] = 100;
    end

    test_response_jump();
    test_read_capacity();
    finish_test($sformatf("write buffer to %0d bursts with responses held, reorder buffers to %0d %0d %0d %0d bursts with rd_ready low, then drained; responses held while a miss issues after later page hits; 8 reads outstanding with the first or last beat waiting",
                          write_buffer_max, rob_max[0], rob_max[1], rob_max[2], rob_max[3]));
  endtask

  // WRs of misses issue after the page hits of later requests of their port,
  // so that one WR retires several requests at once. First two single-burst
  // misses ahead of four hits on each port, with responses held until every
  // WR has issued. Then long streams on every port at once, in groups of two
  // misses and one to five hits. The streams are long because a response
  // lost this way may depend on the phase of mclk to fclk and on where the
  // write sequence numbers stand, and one short case meets few of those.
  task automatic test_response_jump();
    int row;
    int bank;
    int sizes [4] = '{3, 5, 6, 7};
    int group;
    int position;
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    wait_settled();
    for (int port = 0; port < PORTS; port++) begin
      row = 1300;
      bank = 4 * port + 1;
      void'(plan(port, 0, make_addr(port, row, bank, 0), 0, 0, 24'd0, 0));
      void'(plan(port, 0, make_addr(port, row + 1, bank + 1, 0), 0, 0, 24'd0, 0));
      wait_drained();
      clear_command_log();
      command_log_active = 1;
      wresp_ready_percent[port] = 0;
      void'(plan(port, 1, make_addr(port, row + 1, bank, 1), 0, 0, 24'd0, 0, 1));
      void'(plan(port, 1, make_addr(port, row + 1, bank, 2), 0, 0, 24'd0, 0, 0));
      for (int request = 1; request <= 4; request++) begin
        void'(plan(port, 1, make_addr(port, row + 1, bank + 1, request), 0, 0, 24'd0, 0, request % 3));
      end
      while (pending_total != 0 || plan_queue[port].size() != 0) @(posedge mclk);
      command_log_active = 0;
      check_overtaken(2);
      wait_mclk(50);
      wresp_ready_percent[port] = 100;
      wait_drained();
    end

    clear_command_log();
    command_log_active = 1;
    for (int port = 0; port < PORTS; port++) begin
      bank = 4 * port + 1;
      group = port;
      position = 0;
      for (int request = 0; request < 192; request++) begin
        if (position < 2) void'(plan(port, 1, make_addr(port, 1400 + group, bank, request % 64), 0, 0, 24'd0, 0, 1));
        else void'(plan(port, 1, make_addr(port, 1301, bank + 1, request % 64), 0, 0, 24'd0, 0, 0));
        position++;
        if (position == sizes[group % 4]) begin
          position = 0;
          group++;
        end
      end
    end
    wait_drained();
    command_log_active = 0;
    check_overtaken(100);
    set_register(REG_REFRESH, reg_default(REG_REFRESH));
    wait_settled();
  endtask

  function automatic void clear_command_log();
    log_cycle.delete();
    log_op.delete();
    log_bank.delete();
    log_rid.delete();
  endfunction

  // WRs of older requests of a port that issued after a WR of a later one
  function automatic void check_overtaken(int needed);
    int overtaken;
    int latest [PORTS];
    overtaken = 0;
    for (int port = 0; port < PORTS; port++) latest[port] = -1;
    foreach (log_op[index]) begin
      int port;
      if (log_op[index] != OP_WR) continue;
      port = rq_port[log_rid[index]];
      if (log_rid[index] < latest[port]) overtaken++;
      if (log_rid[index] > latest[port]) latest[port] = log_rid[index];
    end
    $display("write order: %0d WRs issued after those of later requests of their port", overtaken);
    if (overtaken < needed) fail($sformatf("testbench: only %0d WRs issued after those of later requests of their port, %0d planned", overtaken, needed));
  endfunction

  // Every port holds 8 single-burst reads, the oldest with this many beats
  // taken and its next beat shown, and offers a ninth request
  function automatic bit reads_held(int taken);
    int oldest;
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_reads[port].size() != MAX_OUTSTANDING || plan_queue[port].size() != 1) return 0;
      if (pending_read_port[port] != 0 || !rd_valid[port]) return 0;
      oldest = outstanding_reads[port][0];
      if (rq_beats_received[oldest] != taken || rd_last[port] != (taken == 1)) return 0;
    end
    return 1;
  endfunction

  // Read capacity, with the first and then the last beat of the oldest read
  // waiting at the port
  task automatic test_read_capacity();
    int waited;
    for (int taken = 0; taken < 2; taken++) begin
      for (int port = 0; port < PORTS; port++) begin
        read_beat_allowance[port] = taken;
        for (int request = 0; request <= MAX_OUTSTANDING; request++) begin
          void'(plan(port, 0, make_addr(port, 1310, (port + request) % 16, 8 * taken + request), 0, 0, 24'd0, 0));
        end
      end
      waited = 0;
      while (!reads_held(taken) && waited < 3000) begin
        @(posedge mclk);
        waited++;
      end
      if (waited >= 3000) fail($sformatf("testbench: the ports did not come to hold 8 reads with %0d beats taken", taken));
      wait_mclk(300);
      if (!reads_held(taken)) fail("a port took a ninth read request while 8 were outstanding");
      for (int port = 0; port < PORTS; port++) read_beat_allowance[port] = -1;
      wait_drained();
    end
  endtask

  // Test mode with scan_en low: every port and the back end on tclk
  task automatic test_testmode();
    watchdog_ns = 400000.0;
    if (!test_mode) fail("testbench: test_mode is low");
    check_register(REG_ID);
    foreach (reg_shadow[address]) check_register(address);
    set_register(REG_TIMING_ACT, {8'd4, 8'd30, 8'd12, 8'd12});
    set_register(REG_TIMING_TURN, {8'd16, 8'd8, 8'd20, 8'd10});
    set_register(REG_REFRESH, refresh_value(300, 0, 1));
    check_register(REG_STATUS);
    foreach (reg_shadow[address]) check_register(address);
    wait_settled();

    for (int port = 0; port < PORTS; port++) begin
      void'(plan(port, 1, make_addr(port, 40, 4 * port, 8), 3, 1, 24'h00_1000, 2, 1));
      void'(plan(port, 0, make_addr(port, 40, 4 * port, 8), 3, 1, 24'h00_1000, 1));
      void'(plan(port, 0, make_addr(port, 41, 4 * port + 1, 0), 7, 0, 24'd0, 0));
    end
    wait_drained();

    traffic_rows = 3;
    traffic_max_length = 7;
    traffic_on = 1;
    wait_mclk(1000);
    traffic_on = 0;
    wait_drained();

    // the interval that runs from the reset ends on the default t_refi, the next two on the new one
    while (mclk_cycle < 3510 + 2 * 300 + 4 * REFRESH_SLACK + 400) @(posedge mclk);
    if (stat_refresh < 3) fail($sformatf("%0d refreshes on tclk, 3 due", stat_refresh));
    default_registers();
    foreach (reg_shadow[address]) check_register(address);
    finish_test($sformatf("test mode with scan_en low, every domain on tclk: reset, register read-back, same-address writes and reads on every port, random traffic, %0d refreshes",
                          stat_refresh));
  endtask

  // Seeded random mix
  task automatic test_random();
    watchdog_ns = 40000.0;
    for (int port = 0; port < PORTS; port++) begin
      cmd_gap_max[port] = random_range(0, 6);
      write_gap_max[port] = random_range(0, 3);
      read_ready_percent[port] = random_range(40, 100);
      wresp_ready_percent[port] = random_range(40, 100);
      early_data[port] = random_chance(50);
    end
    traffic_rows = random_range(1, 6);
    traffic_max_length = random_chance(50) ? 15 : 63;
    traffic_write_percent = random_range(30, 70);
    traffic_on = 1;
    for (int step = 0; step < 6; step++) begin
      wait_mclk(random_range(300, 900));
      case (random_range(0, 4))
        0: random_timing();
        1: set_register(REG_PAGE, 32'(random_range(0, 1)));
        2: set_register(REG_QOS, random_word() & 32'h7777);
        3: set_register(REG_STARVE, random_word() & 32'h0F0F_0F0F);
        default: set_register(REG_REFRESH, refresh_value(random_range(300, 3510), 0, 1));
      endcase
    end
    traffic_on = 0;
    wait_drained();
    finish_test("seeded random requests, ready patterns, early write data and register changes");
  endtask
