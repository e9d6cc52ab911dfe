// Scheduler cases of msch_tb: pick order, closed-page policy per queue entry, per-bank refresh

  // Turnaround register with a new t_wtr and the t_wdata in force, which may
  // only change while no WR waits for its data
  function automatic logic [31:0] turn_with_wtr(int wtr);
    logic [31:0] value;
    value = reg_shadow[REG_TIMING_TURN];
    value[15:8] = 8'(wtr);
    return value;
  endfunction

  // Four equal reads of eight page hits, one per port, accepted at the same
  // fclk edge, so that burst k of every port enters its queue in the same
  // cycle and burst k + 1 later. A write-to-read turnaround longer than the
  // intake holds every RD back until all 32 bursts wait. Class and page hit
  // are then equal, so the older burst must go first: burst k of a port may
  // only issue once every other port has issued its burst k - 1.
  task automatic test_tie_order();
    logic [31:0] saved_turn;
    logic [31:0] saved_refresh;
    logic [31:0] saved_starve;
    int write_rid;
    int read_rid [PORTS];
    int issued [PORTS];
    int port;
    int reads;
    longint allowed;
    longint last_entry;
    string order;

    saved_turn = reg_shadow[REG_TIMING_TURN];
    saved_refresh = reg_shadow[REG_REFRESH];
    saved_starve = reg_shadow[REG_STARVE];
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    set_register(REG_STARVE, 32'd0);
    set_register(REG_PAGE, 32'd0);
    set_register(REG_TIMING_TURN, turn_with_wtr(150));
    wait_settled();

    // one open row per port, then a WR that starts the turnaround
    for (port = 0; port < PORTS; port++) void'(plan(port, 0, make_addr(port, 1500, 4 * port + 1, 0), 0, 0, 24'd0, 0));
    wait_drained();
    write_rid = plan(0, 1, make_addr(0, 1501, 0, 0), 0, 0, 24'd0, 0);
    wait_issued(write_rid);
    allowed = after(rq_issue_cycle[write_rid], F_WTR);

    clear_command_log();
    command_log_active = 1;
    for (port = 0; port < PORTS; port++) begin
      read_rid[port] = plan(port, 0, make_addr(port, 1500, 4 * port + 1, 8), 7, 0, 24'd0, 0);
      issued[port] = 0;
    end
    wait_drained();
    command_log_active = 0;

    for (port = 1; port < PORTS; port++) begin
      if (rq_accept_ns[read_rid[port]] != rq_accept_ns[read_rid[0]])
        fail($sformatf("testbench: the read of port %0d was accepted at %0.3f ns, that of port 0 at %0.3f ns",
                       port, rq_accept_ns[read_rid[port]], rq_accept_ns[read_rid[0]]));
    end
    last_entry = ns_to_mclk(rq_accept_ns[read_rid[0]] + 9.0 * fclk_period_ns + 4.0 * mclk_period_ns);
    if (last_entry >= allowed)
      fail($sformatf("testbench: the last burst may enter its queue at cycle %0d, after the turnaround ends at %0d",
                     last_entry, allowed));

    order = "";
    reads = 0;
    foreach (log_op[index]) begin
      if (log_op[index] != OP_RD) continue;
      port = rq_port[log_rid[index]];
      if (inject_now("tie_order")) port = (port + 1) % PORTS;
      order = {order, $sformatf(" %0d", port)};
      reads++;
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && issued[other] < issued[port]) begin
          fail($sformatf("equal page hits of the four ports: port %0d issued its burst %0d while the older burst %0d of port %0d waited",
                         port, issued[port], issued[other], other));
          break;
        end
      end
      issued[port]++;
    end
    $display("pick order of equal bursts, by port:%s", order);
    if (reads != 8 * PORTS) fail($sformatf("testbench: %0d of %0d RDs logged", reads, 8 * PORTS));

    set_register(REG_TIMING_TURN, saved_turn);
    set_register(REG_STARVE, saved_starve);
    set_register(REG_REFRESH, saved_refresh);
    wait_settled();
  endtask

  // Closed-page policy with a single page hit per bank. One request of eight
  // bursts, a line of one burst each in eight banks, fills an empty queue
  // entry by entry. The turnaround after a WR holds the RDs back past tRAS of
  // every bank, so the policy could close each bank before its burst issues.
  // Each bank must get one ACT and no PRE before its RD.
  task automatic test_page_entries();
    logic [31:0] saved_turn;
    logic [31:0] saved_refresh;
    logic [31:0] saved_starve;
    int writer;
    int write_rid;
    int activates;
    int closes;
    bit read_seen;

    saved_turn = reg_shadow[REG_TIMING_TURN];
    saved_refresh = reg_shadow[REG_REFRESH];
    saved_starve = reg_shadow[REG_STARVE];
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    set_register(REG_STARVE, 32'd0);
    set_register(REG_PAGE, 32'd1);
    set_register(REG_TIMING_TURN, turn_with_wtr(150));
    wait_settled();

    for (int port = 0; port < PORTS; port++) begin
      // every bank closed by the policy, then a WR of another port
      wait_drained();
      wait_mclk(100);
      writer = (port + 1) % PORTS;
      write_rid = plan(writer, 1, make_addr(writer, 1600, 0, port), 0, 0, 24'd0, 0);
      wait_issued(write_rid);

      clear_command_log();
      command_log_active = 1;
      void'(plan(port, 0, make_addr(port, 1601, 8, 0), 0, 7, 24'h00_1000, 0));
      wait_drained();
      command_log_active = 0;

      for (int bank = 8; bank < 16; bank++) begin
        activates = 0;
        closes = 0;
        read_seen = 0;
        foreach (log_op[index]) begin
          if (log_bank[index] != bank || read_seen) continue;
          if (log_op[index] == OP_ACT) activates++;
          if (log_op[index] == OP_PRE) closes++;
          if (log_op[index] == OP_RD) read_seen = 1;
        end
        if (inject_now("page_entry")) closes++;
        if (!read_seen || activates != 1 || closes != 0)
          fail($sformatf("close-page policy: bank %0d, with burst %0d of port %0d waiting as its only page hit, got %0d ACT and %0d PRE before the RD",
                         bank, bank - 8, port, activates, closes));
      end
    end

    set_register(REG_PAGE, 32'd0);
    set_register(REG_TIMING_TURN, saved_turn);
    set_register(REG_STARVE, saved_starve);
    set_register(REG_REFRESH, saved_refresh);
    wait_settled();
  endtask

  // Per-bank refresh in traffic, with t_refi at a sixteenth of the default.
  // Refresh is switched off first because an interval that is already
  // running would finish on the old t_refi of 3510 cycles. Seventeen
  // intervals take every bank and then bank 0 again; the DRAM model checks
  // the turn, the PRE before each REFPB and the refresh deadlines.
  task automatic test_per_bank_refresh();
    int refreshes;
    set_register(REG_REFRESH, refresh_value(219, 1, 0));
    wait_settled();
    refreshes = stat_commands[OP_REFPB];
    set_register(REG_REFRESH, refresh_value(219, 1, 1));
    wait_mclk(17 * 219 + 400);
    refreshes = stat_commands[OP_REFPB] - refreshes;
    if (inject_now("refpb")) refreshes -= 2;
    $display("per-bank refresh: %0d REFPB in 17 intervals", refreshes);
    if (refreshes < 17) fail($sformatf("per-bank refresh: %0d REFPB in 17 intervals of t_refi", refreshes));
    set_register(REG_REFRESH, refresh_value(219, 1, 0));
    wait_mclk(500);
  endtask
