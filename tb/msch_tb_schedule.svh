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

  // Round robin between ports whose bursts have equal keys. In each tie one
  // port's command is the last grant, then every port of a set offers one
  // burst, all accepted at the same fclk edge so that they enter their queues
  // in the same cycle. A DRAM rule that binds them all alike holds them until
  // each waits as a legal candidate, and their first commands must then
  // issue in port order, starting after the port granted last.
  function automatic string port_name(int port);
    case (port)
      0: return "dec";
      1: return "dsp";
      2: return "gpu";
      default: return "cpu";
    endcase
  endfunction

  function automatic void check_round_robin(string what, int last, bit [PORTS-1:0] members, int issued [$]);
    int expected [$];
    int first;
    string seen;
    string wanted;
    bit wrong;

    for (int step = 1; step <= PORTS; step++) begin
      if (members[(last + step) % PORTS]) expected.push_back((last + step) % PORTS);
    end
    if (inject_now("round_robin") && issued.size() > 1) begin
      first = issued[0];
      issued[0] = issued[1];
      issued[1] = first;
    end

    seen = "";
    wanted = "";
    wrong = issued.size() != expected.size();
    foreach (expected[index]) begin
      wanted = {wanted, " ", port_name(expected[index])};
      if (index < issued.size() && issued[index] != expected[index]) wrong = 1;
    end
    foreach (issued[index]) seen = {seen, " ", port_name(issued[index])};
    $display("round robin: %s after a grant to %s, order%s", what, port_name(last), seen);
    if (wrong)
      fail($sformatf("%s with equal keys, %s granted last: issued in the order%s, round robin gives%s",
                     what, port_name(last), seen, wanted));
  endfunction

  // The tied requests must be accepted together and sit in their queues,
  // settled for this many cycles, before the rule that holds them ends
  function automatic void check_tie_setup(int rids [$], longint allowed, int settle);
    foreach (rids[index]) begin
      if (rq_accept_ns[rids[index]] != rq_accept_ns[rids[0]])
        fail($sformatf("testbench: tied request %0d was accepted at %0.3f ns, request %0d at %0.3f ns",
                       rids[index], rq_accept_ns[rids[index]], rids[0], rq_accept_ns[rids[0]]));
    end
    if (entry_bound(rids[0]) + settle >= allowed)
      fail($sformatf("testbench: the tied bursts may enter their queues at cycle %0d and need %0d cycles more, but the rule that holds them ends at %0d",
                     entry_bound(rids[0]), settle, allowed));
  endfunction

  // Page-hit RDs, held by the write-to-read turnaround after a WR of the
  // port granted last: one single-burst read of each port of the set, of the
  // class given for that port. Returns the ports in the order of their RDs.
  task automatic tied_reads(int last, bit [PORTS-1:0] members, int classes [PORTS], int column, int settle,
                            output int issued [$]);
    int write_rid;
    int rids [$];
    longint allowed;

    issued.delete();
    write_rid = plan(last, 1, make_addr(last, 1530, 4 * last + 2, column), 0, 0, 24'd0, 0);
    wait_issued(write_rid);
    allowed = after(rq_issue_cycle[write_rid], F_WTR);

    clear_command_log();
    command_log_active = 1;
    for (int port = 0; port < PORTS; port++) begin
      if (members[port]) rids.push_back(plan(port, 0, make_addr(port, 1530, 4 * port + 2, column + 1), 0, 0, 24'd0, classes[port]));
    end
    foreach (rids[index]) wait_issued(rids[index]);
    command_log_active = 0;
    check_tie_setup(rids, allowed, settle);

    foreach (log_op[index]) begin
      if (log_op[index] == OP_RD && log_rid[index] >= rids[0] && log_rid[index] <= rids[rids.size() - 1])
        issued.push_back(rq_port[log_rid[index]]);
    end
  endtask

  task automatic round_robin_reads(string what, int last, bit [PORTS-1:0] members, int column, int settle);
    int issued [$];
    tied_reads(last, members, '{0, 0, 0, 0}, column, settle, issued);
    check_round_robin(what, last, members, issued);
  endtask

  // ACTs to closed banks, held by t_rfcab. The port granted last reads
  // alone before the refresh, and the set's reads arrive right after the
  // REFAB.
  task automatic round_robin_activates(int last, bit [PORTS-1:0] members, int row);
    int rids [$];
    int issued [$];
    int refreshes;
    int waited;
    int bound;
    longint allowed;

    wait_issued(plan(last, 0, make_addr(last, row, 12 + last, 0), 0, 0, 24'd0, 0));
    refreshes = stat_commands[OP_REFAB];
    bound = field_high(F_REFI, mclk_cycle) + REFRESH_SLACK;
    waited = 0;
    while (stat_commands[OP_REFAB] == refreshes && waited < bound) begin
      @(posedge mclk);
      waited++;
    end
    if (waited >= bound) fail($sformatf("testbench: no REFAB within %0d cycles", bound));
    allowed = after(u_dram.last_refab, F_RFCAB);

    clear_command_log();
    command_log_active = 1;
    for (int port = 0; port < PORTS; port++) begin
      if (members[port]) rids.push_back(plan(port, 0, make_addr(port, row, 10 - 3 * port, 0), 0, 0, 24'd0, 0));
    end
    foreach (rids[index]) wait_issued(rids[index]);
    command_log_active = 0;
    check_tie_setup(rids, allowed, 3);

    foreach (log_op[index]) begin
      if (log_op[index] != OP_ACT) continue;
      for (int port = 0; port < PORTS; port++) begin
        if (members[port] && log_bank[index] == 10 - 3 * port) issued.push_back(port);
      end
    end
    check_round_robin("ACTs held by t_rfcab", last, members, issued);
  endtask

  task automatic test_round_robin();
    logic [31:0] saved_turn;
    logic [31:0] saved_refresh;
    logic [31:0] saved_starve;
    logic [31:0] saved_refresh_timing;
    int ties;
    bit [PORTS-1:0] read_sets [7] = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1010, 4'b1111};
    bit [PORTS-1:0] starved_sets [PORTS] = '{4'b0011, 4'b1111, 4'b0101, 4'b1011};
    int activate_last [6] = '{1, 2, 3, 0, 1, 2};
    bit [PORTS-1:0] activate_sets [6] = '{4'b0110, 4'b0101, 4'b1111, 4'b1010, 4'b1001, 4'b1011};

    saved_turn = reg_shadow[REG_TIMING_TURN];
    saved_refresh = reg_shadow[REG_REFRESH];
    saved_starve = reg_shadow[REG_STARVE];
    saved_refresh_timing = reg_shadow[REG_TIMING_REF];
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    set_register(REG_STARVE, 32'd0);
    set_register(REG_PAGE, 32'd0);
    set_register(REG_TIMING_TURN, turn_with_wtr(24));
    wait_settled();

    // one open row per port
    for (int port = 0; port < PORTS; port++) void'(plan(port, 0, make_addr(port, 1530, 4 * port + 2, 0), 0, 0, 24'd0, 0));
    wait_drained();

    // page hits after a grant to each port, of every pair and of all four
    ties = 0;
    for (int last = 0; last < PORTS; last++) begin
      foreach (read_sets[index]) begin
        round_robin_reads("page-hit RDs", last, read_sets[index], 2 * (ties % 31) + 2, 3);
        ties++;
      end
    end

    // Starved page hits. A limit of one unit trips within 32 cycles of
    // queue entry, and the turnaround is long enough for every burst of the
    // set to be past it.
    set_register(REG_STARVE, 32'h0101_0101);
    set_register(REG_TIMING_TURN, turn_with_wtr(56));
    wait_settled();
    for (int last = 0; last < PORTS; last++) begin
      round_robin_reads("starved page-hit RDs", last, starved_sets[last], 2 * (ties % 31) + 2, 16 * 2 + 3);
      ties++;
    end

    // ACTs after all-bank refreshes
    set_register(REG_STARVE, 32'd0);
    set_register(REG_TIMING_TURN, saved_turn);
    set_register(REG_TIMING_REF, (saved_refresh_timing & 32'hFFFF_FC00) | 32'd24);
    set_register(REG_REFRESH, refresh_value(128, 0, 1));
    wait_settled();
    foreach (activate_last[index]) begin
      round_robin_activates(activate_last[index], activate_sets[index], 1540 + index);
      ties++;
    end
    wait_drained();

    // Refresh stays enabled while t_refi is restored. Clearing the enable
    // may drop the REFAB after its PREA, and the DRAM model would then take
    // the next ACT for one between a refresh PREA and its REFAB. t_refi goes
    // back before t_rfcab so that it stays the longer of the two.
    set_register(REG_REFRESH, saved_refresh);
    set_register(REG_TIMING_REF, saved_refresh_timing);
    set_register(REG_STARVE, saved_starve);
    wait_settled();
    $display("round robin: %0d ties checked", ties);
  endtask

  // Class force of the QOS register: a forced port's bursts take the class
  // given there in place of their requests' P_cmd_qos; without the force bit
  // the class bits have no effect. Page-hit RDs of the ports, tied in age and
  // held by t_wtr as in the round-robin case, must issue by the class in
  // force, higher first, and among equal classes by round robin from the
  // port after the one granted last, which each grant moves on.
  function automatic void check_class_order(int last, bit [PORTS-1:0] members, int classes [PORTS], logic [15:0] qos,
                                            int issued [$]);
    int expected [$];
    int in_force [PORTS];
    bit [PORTS-1:0] waiting;
    int granted;
    int pick;
    int candidate;
    int first;
    string requested;
    string seen;
    string wanted;
    bit wrong;

    requested = "";
    for (int port = 0; port < PORTS; port++) begin
      in_force[port] = qos[4 * port + 2] ? int'(qos[4 * port +: 2]) : classes[port];
      if (members[port]) requested = {requested, $sformatf(" %s %0d", port_name(port), classes[port])};
    end
    // each grant picks the highest class left, the first such port after
    // the one granted before it
    waiting = members;
    granted = last;
    while (waiting != 0) begin
      pick = -1;
      for (int step = 1; step <= PORTS; step++) begin
        candidate = (granted + step) % PORTS;
        if (waiting[candidate] && (pick < 0 || in_force[candidate] > in_force[pick])) pick = candidate;
      end
      expected.push_back(pick);
      waiting[pick] = 0;
      granted = pick;
    end
    if (inject_now("class_force") && issued.size() > 1) begin
      first = issued[0];
      issued[0] = issued[1];
      issued[1] = first;
    end

    seen = "";
    wanted = "";
    wrong = issued.size() != expected.size();
    foreach (expected[index]) begin
      wanted = {wanted, " ", port_name(expected[index])};
      if (index < issued.size() && issued[index] != expected[index]) wrong = 1;
    end
    foreach (issued[index]) seen = {seen, " ", port_name(issued[index])};
    $display("class force: QOS %h, requested classes%s, %s granted last, order%s", qos, requested, port_name(last), seen);
    if (wrong)
      fail($sformatf("class force: QOS %h, requested classes%s, %s granted last: issued in the order%s, the classes in force give%s",
                     qos, requested, port_name(last), seen, wanted));
  endfunction

  // A QOS write is in force in fclk at most 5 rclk cycles plus 9 cycles of
  // the slower data clock after its reg_ack
  task automatic set_qos(logic [15:0] qos);
    set_register(REG_QOS, {16'd0, qos});
    while (now_ns() < last_write_ack_ns + copy_bound_ns(5)) @(posedge fclk);
    wait_settled();
  endtask

  task automatic class_force_reads(int last, bit [PORTS-1:0] members, int classes [PORTS], logic [15:0] qos, int column);
    int issued [$];
    set_qos(qos);
    tied_reads(last, members, classes, column, 3, issued);
    check_class_order(last, members, classes, qos, issued);
  endtask

  task automatic test_class_force();
    logic [31:0] saved_turn;
    logic [31:0] saved_refresh;
    logic [31:0] saved_starve;

    saved_turn = reg_shadow[REG_TIMING_TURN];
    saved_refresh = reg_shadow[REG_REFRESH];
    saved_starve = reg_shadow[REG_STARVE];
    set_register(REG_REFRESH, refresh_value(3510, 0, 0));
    set_register(REG_STARVE, 32'd0);
    set_register(REG_PAGE, 32'd0);
    set_register(REG_TIMING_TURN, turn_with_wtr(24));
    wait_settled();

    // one open row per port
    for (int port = 0; port < PORTS; port++) void'(plan(port, 0, make_addr(port, 1530, 4 * port + 2, 0), 0, 0, 24'd0, 0));
    wait_drained();

    // dec forced up to class 2 and gpu to class 1
    class_force_reads(0, 4'b1111, '{0, 0, 0, 0}, 16'h0506, 2);
    // dsp forced down to class 0 from 3, cpu up to 3 from 0
    class_force_reads(2, 4'b1111, '{3, 3, 1, 0}, 16'h7040, 4);
    // class bits without force bits leave the requested classes
    class_force_reads(1, 4'b1111, '{0, 2, 1, 0}, 16'h3333, 6);
    // dec forced to the class of dsp's requests: round robin between them
    class_force_reads(3, 4'b0011, '{0, 3, 0, 0}, 16'h0007, 8);
    // force cleared again
    class_force_reads(0, 4'b1111, '{1, 0, 0, 2}, 16'h0000, 10);
    wait_drained();

    set_qos(16'(reg_default(REG_QOS)));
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
