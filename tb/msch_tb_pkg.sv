`timescale 1ns/1ps
// Reference model and scoreboard shared by the testbench modules
package msch_tb_pkg;

  // Sizes from the specification
  localparam int PORTS = 4;
  localparam int MAX_OUTSTANDING = 8;
  localparam int ROB_BURSTS = 32;
  localparam int PORT_WRITE_BURSTS = 32;
  localparam int WRITE_BUFFER_SLOTS = 64;
  localparam int INTAKE_BEATS = 2;
  localparam int REFRESH_SLACK = 128;
  localparam int STARVE_BOUND = 512;
  localparam int IDLE_HIT_BOUND = 6;
  localparam int REG_ACK_BOUND = 4;

  // Choices of this testbench
  localparam int READ_LATENCY = 20;
  localparam int FCLK_RESET_GRACE = 4;
  localparam int RESPONSE_BOUND = 2000;
  localparam int CLOSE_EDGES = 4;
  localparam int RESET_COPY_ALLOWANCE = 400;

  // A burst whose beats wait in a port's output register has left its
  // reorder buffer, so one burst more than the buffer holds can be issued
  // and not yet taken by the initiator
  localparam int OUTPUT_BURSTS = 1;

  localparam logic [2:0] OP_ACT = 3'd1;
  localparam logic [2:0] OP_RD = 3'd2;
  localparam logic [2:0] OP_WR = 3'd3;
  localparam logic [2:0] OP_PRE = 3'd4;
  localparam logic [2:0] OP_PREA = 3'd5;
  localparam logic [2:0] OP_REFAB = 3'd6;
  localparam logic [2:0] OP_REFPB = 3'd7;

  // Register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_TIMING_ACT = 16'h010;
  localparam logic [15:0] REG_TIMING_COL = 16'h014;
  localparam logic [15:0] REG_TIMING_TURN = 16'h018;
  localparam logic [15:0] REG_TIMING_REF = 16'h01C;
  localparam logic [15:0] REG_REFRESH = 16'h020;
  localparam logic [15:0] REG_QOS = 16'h030;
  localparam logic [15:0] REG_STARVE = 16'h034;
  localparam logic [15:0] REG_PAGE = 16'h038;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4301;

  // Register fields as seen by the data domains
  localparam int F_RCD = 0;
  localparam int F_RP = 1;
  localparam int F_RAS = 2;
  localparam int F_RRD = 3;
  localparam int F_CCD = 4;
  localparam int F_RTP = 5;
  localparam int F_WRP = 6;
  localparam int F_FAW = 7;
  localparam int F_RTW = 8;
  localparam int F_WTR = 9;
  localparam int F_WDATA = 10;
  localparam int F_RPAB = 11;
  localparam int F_RFCAB = 12;
  localparam int F_RFCPB = 13;
  localparam int F_REFI = 14;
  localparam int F_PER_BANK = 15;
  localparam int F_REF_ENABLE = 16;
  localparam int F_CLOSE_PAGE = 17;
  localparam int F_STARVE = 18;
  localparam int F_COUNT = 22;

  localparam longint NEVER = 64'sd1 <<< 60;

  // Request states
  localparam int RQ_PLANNED = 0;
  localparam int RQ_ACCEPTED = 1;
  localparam int RQ_ANSWERED = 2;
  localparam int RQ_DROPPED = 3;

  // Error reporting and tracing
  int max_errors = 1;
  int error_count = 0;
  string test_name = "none";
  bit trace_commands = 0;
  int trace_port = -1;

  function automatic void fail(string message);
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Faults for the testbench's own self-test. The named signal is corrupted
  // once, at its twentieth event by default, as the checkers see it.
  string inject = "";
  int inject_at = 20;
  int inject_events = 0;

  function automatic bit inject_now(string name);
    if (inject != name) return 0;
    inject_events++;
    return inject_events == inject_at;
  endfunction

  // Clock periods and cycle counters; in test mode every domain runs on tclk
  localparam real TCLK_PERIOD_NS = 10.0;
  bit test_mode_run = 0;
  real mclk_period_ns = 1.111;
  real fclk_period_ns = 1.25;
  real rclk_period_ns = 10.0;
  longint mclk_cycle = 0;
  longint rclk_cycle = 0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic longint ns_to_mclk(real ns);
    return longint'($ceil(ns / mclk_period_ns));
  endfunction

  // Pseudo-random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    if (high <= low) return low;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Register shadow of the rclk domain
  logic [31:0] reg_shadow [logic [15:0]];

  function automatic logic [31:0] reg_default(logic [15:0] address);
    case (address)
      REG_TIMING_ACT: return {8'd5, 8'd38, 8'd17, 8'd17};
      REG_TIMING_COL: return {8'd18, 8'd43, 8'd8, 8'd2};
      REG_TIMING_TURN: return {8'd19, 8'd10, 8'd23, 8'd12};
      REG_TIMING_REF: return {6'd0, 10'd126, 6'd0, 10'd252};
      REG_REFRESH: return {14'd0, 1'b1, 1'b0, 16'd3510};
      REG_QOS: return 32'd0;
      REG_STARVE: return {8'd16, 8'd32, 8'd8, 8'd16};
      REG_PAGE: return 32'd0;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(logic [15:0] address);
    case (address)
      REG_TIMING_ACT: return 32'hFFFF_FFFF;
      REG_TIMING_COL: return 32'hFFFF_FFFF;
      REG_TIMING_TURN: return 32'hFFFF_FFFF;
      REG_TIMING_REF: return 32'h03FF_03FF;
      REG_REFRESH: return 32'h0003_FFFF;
      REG_QOS: return 32'h0000_7777;
      REG_STARVE: return 32'hFFFF_FFFF;
      REG_PAGE: return 32'h0000_0001;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit reg_is_rw(logic [15:0] address);
    return reg_mask(address) != 0;
  endfunction

  function automatic int field_default(int field);
    logic [31:0] value;
    case (field)
      F_RCD: return 17;
      F_RP: return 17;
      F_RAS: return 38;
      F_RRD: return 5;
      F_CCD: return 2;
      F_RTP: return 8;
      F_WRP: return 43;
      F_FAW: return 18;
      F_RTW: return 12;
      F_WTR: return 23;
      F_WDATA: return 10;
      F_RPAB: return 19;
      F_RFCAB: return 252;
      F_RFCPB: return 126;
      F_REFI: return 3510;
      F_PER_BANK: return 0;
      F_REF_ENABLE: return 1;
      F_CLOSE_PAGE: return 0;
      default: begin
        value = reg_default(REG_STARVE);
        return int'(value[8 * (field - F_STARVE) +: 8]);
      end
    endcase
  endfunction

  // Field values carried by one register write
  function automatic void fields_of(logic [15:0] address, logic [31:0] value, ref int fields[$], ref int values[$]);
    fields.delete();
    values.delete();
    case (address)
      REG_TIMING_ACT: begin
        fields = '{F_RCD, F_RP, F_RAS, F_RRD};
        values = '{int'(value[7:0]), int'(value[15:8]), int'(value[23:16]), int'(value[31:24])};
      end
      REG_TIMING_COL: begin
        fields = '{F_CCD, F_RTP, F_WRP, F_FAW};
        values = '{int'(value[7:0]), int'(value[15:8]), int'(value[23:16]), int'(value[31:24])};
      end
      REG_TIMING_TURN: begin
        fields = '{F_RTW, F_WTR, F_WDATA, F_RPAB};
        values = '{int'(value[7:0]), int'(value[15:8]), int'(value[23:16]), int'(value[31:24])};
      end
      REG_TIMING_REF: begin
        fields = '{F_RFCAB, F_RFCPB};
        values = '{int'(value[9:0]), int'(value[25:16])};
      end
      REG_REFRESH: begin
        fields = '{F_REFI, F_PER_BANK, F_REF_ENABLE};
        values = '{int'(value[15:0]), int'(value[16]), int'(value[17])};
      end
      REG_STARVE: begin
        fields = '{F_STARVE, F_STARVE + 1, F_STARVE + 2, F_STARVE + 3};
        values = '{int'(value[7:0]), int'(value[15:8]), int'(value[23:16]), int'(value[31:24])};
      end
      REG_PAGE: begin
        fields = '{F_CLOSE_PAGE};
        values = '{int'(value[0])};
      end
      default: ;
    endcase
  endfunction

  // Values in force in the data domains. Each change is a window from the
  // register write (or reset) to the latest time at which its copy may land;
  // inside a window both the old and the new value are allowed.
  int hist_field [$];
  longint hist_start [$];
  longint hist_end [$];
  int hist_value [$];

  function automatic void history_init();
    hist_field.delete();
    hist_start.delete();
    hist_end.delete();
    hist_value.delete();
    for (int field = 0; field < F_COUNT; field++) history_push(field, field_default(field), -NEVER, -NEVER);
  endfunction

  function automatic void history_push(int field, int value, longint start, longint finish);
    hist_field.push_back(field);
    hist_start.push_back(start);
    hist_end.push_back(finish);
    hist_value.push_back(value);
  endfunction

  // Close the open windows of a reset copy
  function automatic void history_close(longint finish);
    for (int index = 0; index < hist_end.size(); index++) begin
      if (hist_end[index] == NEVER) hist_end[index] = finish;
    end
  endfunction

  function automatic void field_range(int field, longint at, output int low, output int high);
    low = 32'h7FFF_FFFF;
    high = -1;
    for (int index = hist_field.size() - 1; index >= 0; index--) begin
      if (hist_field[index] == field && hist_start[index] <= at) begin
        if (hist_value[index] < low) low = hist_value[index];
        if (hist_value[index] > high) high = hist_value[index];
        if (hist_end[index] <= at) return;
      end
    end
  endfunction

  // Every value that may be in force at some time from one cycle to another
  function automatic void field_range_over(int field, longint from, longint to, output int low, output int high);
    low = 32'h7FFF_FFFF;
    high = -1;
    for (int index = hist_field.size() - 1; index >= 0; index--) begin
      if (hist_field[index] == field && hist_start[index] <= to) begin
        if (hist_value[index] < low) low = hist_value[index];
        if (hist_value[index] > high) high = hist_value[index];
        if (hist_end[index] <= from) return;
      end
    end
  endfunction

  function automatic int field_low(int field, longint at);
    int low;
    int high;
    field_range(field, at, low, high);
    return low;
  endfunction

  function automatic int field_high(int field, longint at);
    int low;
    int high;
    field_range(field, at, low, high);
    return high;
  endfunction

  function automatic bit field_may_be(int field, longint at, int value);
    for (int index = hist_field.size() - 1; index >= 0; index--) begin
      if (hist_field[index] == field && hist_start[index] <= at) begin
        if (hist_value[index] == value) return 1;
        if (hist_end[index] <= at) return 0;
      end
    end
    return 0;
  endfunction

  // Latest cycle of any open window of these fields
  function automatic longint fields_settled(int first, int last);
    longint latest;
    latest = -NEVER;
    for (int index = 0; index < hist_field.size(); index++) begin
      if (hist_field[index] >= first && hist_field[index] <= last && hist_end[index] > latest) latest = hist_end[index];
    end
    return latest;
  endfunction

  // Burst data patterns
  function automatic logic [511:0] initial_burst(logic [27:0] burst);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32 * word +: 32] = mix32({burst, word[3:0]} ^ 32'h5a5a_0f0f);
    end
    return data;
  endfunction

  // Request table, indexed by request id
  bit rq_write [$];
  int rq_port [$];
  logic [35:0] rq_addr [$];
  int rq_length [$];
  int rq_height [$];
  logic [23:0] rq_stride [$];
  int rq_qos [$];
  int rq_tag [$];
  int rq_bursts [$];
  int rq_strobe_mode [$];
  int unsigned rq_seed [$];
  int rq_state [$];
  bit rq_doomed [$];
  int rq_unissued [$];
  int rq_beats_sent [$];
  int rq_beats_received [$];
  real rq_accept_ns [$];
  real rq_data_done_ns [$];
  int rq_starve_limit [$];
  int rq_latency_probe [$];
  longint rq_issue_cycle [$];
  int rq_wr_data_due [$];

  // Expected read data, keyed by request and burst
  logic [511:0] read_expect [longint];

  // Memories: the testbench's reference and the DRAM model's array
  logic [511:0] reference_memory [logic [27:0]];
  logic [511:0] dram_memory [logic [27:0]];
  bit resync_bursts [logic [27:0]];
  bit resync_pending = 0;

  // Port state
  int plan_queue [PORTS][$];
  int outstanding_reads [PORTS][$];
  int outstanding_writes [PORTS][$];
  int write_stream [PORTS][$];
  int write_stream_beat [PORTS] = '{default: 0};
  int next_tag [PORTS] = '{default: 0};

  // Bursts accepted and not yet issued, per port and burst address, in order
  longint pending_fifo [int][$];
  int pending_bank_row [int];
  int pending_bank [16] = '{default: 0};
  int pending_port [PORTS] = '{default: 0};
  int pending_read_port [PORTS] = '{default: 0};
  int pending_total = 0;
  int pending_writes_by_port [int];

  // Occupancy
  int rob_count [PORTS] = '{default: 0};
  int rob_max [PORTS] = '{default: 0};
  int write_complete [PORTS] = '{default: 0};
  int write_partial [PORTS] = '{default: 0};
  int write_buffer_max = 0;
  int write_port_max [PORTS] = '{default: 0};

  // Traffic knobs of each port
  int cmd_gap_max [PORTS] = '{default: 0};
  int write_gap_max [PORTS] = '{default: 0};
  int read_ready_percent [PORTS] = '{default: 0};
  int wresp_ready_percent [PORTS] = '{default: 0};
  int read_beat_allowance [PORTS] = '{default: -1};
  bit early_data [PORTS] = '{default: 0};

  // Reset state
  bit mclk_in_reset = 0;
  bit fclk_in_reset = 0;
  bit doom_active = 0;
  int doom_edges [PORTS] = '{default: 0};
  bit reopen_allowed = 0;
  longint prea_after_reset = 0;
  longint fclk_drain_until = 0;
  longint fclk_grace_end = 0;
  bit fclk_purge_pending = 0;
  longint fclk_reset_cycle = 0;
  bit fclk_ports_closed = 0;

  // Bursts of requests that an fclk reset discarded, per port and burst address
  int dropped_bursts [int];
  bit dropped_rows [int];

  // DRAM read latency in mclk cycles, fixed per test
  int read_latency = READ_LATENCY;

  // Latency probes, starvation watches and the throughput record
  int probe_rids [$];
  real probe_accept_ns [$];
  int probe_edges_accept [$];
  int probe_edges_write [$];
  longint probe_entry [$];
  int latency_max = -1;
  int port_latency_max = -1;
  int latency_samples = 0;
  int starve_rids [$];
  longint starve_deadline [$];
  int starve_checked = 0;
  longint entry_record [$];
  bit bank_event_active = 0;
  int bank_event_bank = 3;
  longint bank_event_cycle [$];
  int bank_event_op [$];
  bit command_log_active = 0;
  longint log_cycle [$];
  int log_op [$];
  int log_bank [$];
  int log_rid [$];
  bit throughput_active = 0;
  longint throughput_time [$];
  bit throughput_ok [$];

  // Statistics
  int stat_requests = 0;
  int stat_read_bursts = 0;
  int stat_write_bursts = 0;
  int stat_read_beats = 0;
  int stat_write_beats = 0;
  int stat_error_reads = 0;
  int stat_error_writes = 0;
  int stat_commands [8] = '{default: 0};
  int stat_refresh = 0;
  int stat_wr_checked = 0;
  int stat_cycles_checked = 0;

  function automatic void model_init();
    history_init();
    reg_shadow.delete();
    for (int address = 'h10; address <= 'h38; address += 4) begin
      if (reg_is_rw(16'(address))) reg_shadow[16'(address)] = reg_default(16'(address));
    end
    for (int port = 0; port < PORTS; port++) begin
      cmd_gap_max[port] = 0;
      write_gap_max[port] = 0;
      read_ready_percent[port] = 100;
      wresp_ready_percent[port] = 100;
      read_beat_allowance[port] = -1;
      early_data[port] = 0;
      next_tag[port] = port * 16;
    end
    reopen_allowed = 1;
    prea_after_reset = -NEVER;
    fclk_drain_until = -NEVER;
    fclk_grace_end = -NEVER;
  endfunction

  // Addresses
  function automatic logic [35:0] make_addr(int region, int row, int bank, int column);
    logic [35:0] address;
    address = '0;
    address[33:32] = 2'(region);
    address[31:16] = 16'(row);
    address[15:12] = 4'(bank);
    address[11:6] = 6'(column);
    return address;
  endfunction

  function automatic logic [27:0] burst_address(int rid, int index);
    int line;
    int column;
    logic [27:0] base;
    logic [27:0] pitch;
    line = index / (rq_length[rid] + 1);
    column = index % (rq_length[rid] + 1);
    base = rq_addr[rid][33:6];
    pitch = 28'(rq_stride[rid][23:6]);
    return base + 28'(line) * pitch + 28'(column);
  endfunction

  function automatic int bank_of(logic [27:0] burst);
    return int'(burst[9:6]);
  endfunction

  function automatic int row_of(logic [27:0] burst);
    return int'(burst[27:10]);
  endfunction

  function automatic int bank_row_key(int bank, int row);
    return (row << 4) | bank;
  endfunction

  function automatic int pending_key(int port, logic [27:0] burst);
    return (port << 28) | int'(burst);
  endfunction

  function automatic longint entry_of(int rid, int index);
    return (longint'(rid) << 24) | longint'(index);
  endfunction

  // Write data of a request
  function automatic logic [255:0] write_beat_data(int rid, int beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = mix32(rq_seed[rid] ^ mix32(beat * 8 + word));
    end
    return data;
  endfunction

  function automatic logic [31:0] write_beat_strobe(int rid, int beat);
    int unsigned word;
    word = mix32(rq_seed[rid] ^ 32'h3c3c_0001 ^ beat);
    case (rq_strobe_mode[rid])
      0: return 32'hFFFF_FFFF;
      1: return word;
      2: return word & mix32(word);
      3: return 32'h0000_0000;
      default: return (beat % 2 == 0) ? 32'h0F0F_F0F0 : 32'hFF00_00FF;
    endcase
  endfunction

  function automatic logic [511:0] merge_burst(logic [511:0] old_data, int rid, int index);
    logic [511:0] data;
    logic [255:0] beat_data;
    logic [31:0] strobe;
    data = old_data;
    for (int half = 0; half < 2; half++) begin
      beat_data = write_beat_data(rid, 2 * index + half);
      strobe = write_beat_strobe(rid, 2 * index + half);
      for (int lane = 0; lane < 32; lane++) begin
        if (strobe[lane]) data[256 * half + 8 * lane +: 8] = beat_data[8 * lane +: 8];
      end
    end
    return data;
  endfunction

  function automatic logic [511:0] reference_read(logic [27:0] burst);
    if (reference_memory.exists(burst)) return reference_memory[burst];
    return initial_burst(burst);
  endfunction

  function automatic logic [511:0] dram_read(logic [27:0] burst);
    if (dram_memory.exists(burst)) return dram_memory[burst];
    return initial_burst(burst);
  endfunction

  // Requests planned by a test
  function automatic int plan(int port, bit write, logic [35:0] address, int length, int height,
                              logic [23:0] stride, int qos, int strobe_mode = 0);
    int rid;
    rid = rq_write.size();
    if (address[5:0] != 0 || stride[5:0] != 0) fail("testbench planned an unaligned request");
    rq_write.push_back(write);
    rq_port.push_back(port);
    rq_addr.push_back(address);
    rq_length.push_back(length);
    rq_height.push_back(height);
    rq_stride.push_back(stride);
    rq_qos.push_back(qos);
    rq_tag.push_back(next_tag[port]);
    next_tag[port] = (next_tag[port] + 1) % 64;
    rq_bursts.push_back((length + 1) * (height + 1));
    rq_strobe_mode.push_back(strobe_mode);
    rq_seed.push_back(mix32(rid * 7919 + 13));
    rq_state.push_back(RQ_PLANNED);
    rq_doomed.push_back(0);
    rq_unissued.push_back((length + 1) * (height + 1));
    rq_beats_sent.push_back(0);
    rq_beats_received.push_back(0);
    rq_accept_ns.push_back(0.0);
    rq_data_done_ns.push_back(0.0);
    rq_starve_limit.push_back(0);
    rq_latency_probe.push_back(0);
    rq_issue_cycle.push_back(-NEVER);
    rq_wr_data_due.push_back(0);
    plan_queue[port].push_back(rid);
    // with early data the beats may be offered before the command is accepted
    if (write && early_data[port]) write_stream[port].push_back(rid);
    return rid;
  endfunction

  // Copy the DRAM array into the reference where a reset left writes undecided
  function automatic void resync_now();
    foreach (resync_bursts[burst]) begin
      reference_memory[burst] = dram_read(burst);
    end
    resync_bursts.delete();
    resync_pending = 0;
  endfunction

  function automatic void mark_resync(int rid);
    for (int index = 0; index < rq_bursts[rid]; index++) begin
      resync_bursts[burst_address(rid, index)] = 1;
    end
    resync_pending = 1;
  endfunction

  // Deadline of a starved burst: queue entry at the latest one fclk and three
  // mclk edges after the last handshake, the limit with one unit for the
  // prescaler, then the bound of the specification
  function automatic void starve_watch(int rid, real handshake_ns);
    real entry_ns;
    entry_ns = handshake_ns + 2.0 * fclk_period_ns + 4.0 * mclk_period_ns;
    starve_rids.push_back(rid);
    starve_deadline.push_back(ns_to_mclk(entry_ns) + 16 * (rq_starve_limit[rid] + 1) + STARVE_BOUND);
    $display("starvation watch: request %0d of port %0d, queue entry by mclk cycle %0d, issue due by cycle %0d",
             rid, rq_port[rid], ns_to_mclk(entry_ns), starve_deadline[starve_deadline.size() - 1]);
  endfunction

  // A command accepted on an initiator port
  function automatic void accept_request(int rid);
    int port;
    logic [27:0] burst;
    int other;
    int key;
    if (resync_pending) resync_now();
    port = rq_port[rid];
    if (trace_commands) $display("%0.3f ns: port %0d accepted request %0d (%s, %0d bursts)", now_ns(), port, rid, rq_write[rid] ? "write" : "read", rq_bursts[rid]);
    rq_state[rid] = RQ_ACCEPTED;
    rq_accept_ns[rid] = now_ns();
    stat_requests++;
    if (doom_active && !reopen_allowed) begin
      rq_doomed[rid] = 1;
      if (doom_edges[port] > CLOSE_EDGES) fail($sformatf("port %0d accepted a command %0d fclk edges after mclk_rst_n asserted", port, doom_edges[port]));
    end
    for (int index = 0; index < rq_bursts[rid]; index++) begin
      burst = burst_address(rid, index);
      for (other = 0; other < PORTS; other++) begin
        if (other == port) continue;
        key = pending_key(other, burst);
        if (pending_writes_by_port.exists(key) && pending_writes_by_port[key] > 0)
          fail($sformatf("testbench race: port %0d accesses burst %h with a write of port %0d unanswered", port, burst, other));
        if (rq_write[rid] && pending_fifo.exists(key))
          fail($sformatf("testbench race: port %0d writes burst %h with a read of port %0d waiting", port, burst, other));
      end
      if (rq_write[rid]) begin
        reference_memory[burst] = merge_burst(reference_read(burst), rid, index);
        key = pending_key(port, burst);
        if (pending_writes_by_port.exists(key)) pending_writes_by_port[key]++;
        else pending_writes_by_port[key] = 1;
      end else begin
        read_expect[entry_of(rid, index)] = reference_read(burst);
      end
      if (!rq_doomed[rid]) begin
        pending_fifo[pending_key(port, burst)].push_back(entry_of(rid, index));
        key = bank_row_key(bank_of(burst), row_of(burst));
        if (pending_bank_row.exists(key)) pending_bank_row[key]++;
        else pending_bank_row[key] = 1;
        pending_bank[bank_of(burst)]++;
        pending_port[port]++;
        if (!rq_write[rid]) pending_read_port[port]++;
        pending_total++;
      end
    end
    if (rq_latency_probe[rid]) begin
      probe_rids.push_back(rid);
      probe_accept_ns.push_back(now_ns());
      probe_edges_accept.push_back(0);
      probe_edges_write.push_back(0);
      probe_entry.push_back(-NEVER);
    end
    if (rq_starve_limit[rid] > 0 && !rq_write[rid]) starve_watch(rid, now_ns());
    if (rq_write[rid]) begin
      outstanding_writes[port].push_back(rid);
      stat_write_bursts += rq_bursts[rid];
      if (!early_data[port]) write_stream[port].push_back(rid);
    end else begin
      outstanding_reads[port].push_back(rid);
      stat_read_bursts += rq_bursts[rid];
    end
  endfunction

  // Remove one pending burst after its RD or WR issued
  function automatic void pending_remove(int port, logic [27:0] burst, int rid);
    int key;
    key = bank_row_key(bank_of(burst), row_of(burst));
    pending_bank_row[key]--;
    if (pending_bank_row[key] == 0) pending_bank_row.delete(key);
    pending_bank[bank_of(burst)]--;
    pending_port[port]--;
    if (!rq_write[rid]) pending_read_port[port]--;
    pending_total--;
  endfunction

  // Drop every pending burst (mclk reset) or those of dropped requests
  function automatic void pending_purge(bit dropped_only);
    longint kept [$];
    int rid;
    int port;
    foreach (pending_fifo[key]) begin
      kept.delete();
      foreach (pending_fifo[key][index]) begin
        rid = int'(pending_fifo[key][index] >> 24);
        if (!dropped_only || rq_state[rid] != RQ_DROPPED) kept.push_back(pending_fifo[key][index]);
        else begin
          logic [27:0] burst;
          burst = burst_address(rid, int'(pending_fifo[key][index] & 64'hFF_FFFF));
          if (dropped_bursts.exists(key)) dropped_bursts[key]++;
          else dropped_bursts[key] = 1;
          dropped_rows[bank_row_key(bank_of(burst), row_of(burst))] = 1;
        end
      end
      pending_fifo[key] = kept;
    end
    // rebuild the counters from what is left
    pending_bank_row.delete();
    for (int bank = 0; bank < 16; bank++) pending_bank[bank] = 0;
    for (port = 0; port < PORTS; port++) begin
      pending_port[port] = 0;
      pending_read_port[port] = 0;
    end
    pending_total = 0;
    foreach (pending_fifo[key]) begin
      foreach (pending_fifo[key][index]) begin
        logic [27:0] burst;
        int row_key;
        rid = int'(pending_fifo[key][index] >> 24);
        burst = burst_address(rid, int'(pending_fifo[key][index] & 64'hFF_FFFF));
        row_key = bank_row_key(bank_of(burst), row_of(burst));
        if (pending_bank_row.exists(row_key)) pending_bank_row[row_key]++;
        else pending_bank_row[row_key] = 1;
        pending_bank[bank_of(burst)]++;
        pending_port[rq_port[rid]]++;
        if (!rq_write[rid]) pending_read_port[rq_port[rid]]++;
        pending_total++;
      end
    end
    begin
      int empty_keys [$];
      foreach (pending_fifo[key]) if (pending_fifo[key].size() == 0) empty_keys.push_back(key);
      foreach (empty_keys[index]) pending_fifo.delete(empty_keys[index]);
    end
  endfunction

  function automatic void release_write_claims(int rid);
    int key;
    for (int index = 0; index < rq_bursts[rid]; index++) begin
      key = pending_key(rq_port[rid], burst_address(rid, index));
      if (pending_writes_by_port.exists(key)) begin
        pending_writes_by_port[key]--;
        if (pending_writes_by_port[key] <= 0) pending_writes_by_port.delete(key);
      end
    end
  endfunction

  function automatic int beat_index_burst(int rid);
    return rq_beats_received[rid] / 2;
  endfunction

  // Read beat seen on an initiator port
  function automatic void read_beat(int port, logic [5:0] tag, logic [255:0] data, bit last, bit error,
                                    bit continued);
    int rid;
    int beat;
    logic [511:0] expected;
    if (outstanding_reads[port].size() == 0) begin
      fail($sformatf("port %0d: read beat (tag %0d) with no read outstanding", port, tag));
      return;
    end
    rid = outstanding_reads[port][0];
    if (tag != 6'(rq_tag[rid])) fail($sformatf("port %0d: read beat tag %0d, expected %0d (request %0d)", port, tag, rq_tag[rid], rid));
    if (error) begin
      if (!rq_doomed[rid]) fail($sformatf("port %0d: read error for request %0d without an mclk reset", port, rid));
      if (!last) fail($sformatf("port %0d: read error beat without rd_last", port));
      if (data != 0) fail($sformatf("port %0d: read error beat with nonzero data", port));
      stat_error_reads++;
      if (trace_commands) $display("%0.3f ns: port %0d read error for request %0d", now_ns(), port, rid);
      for (int burst = beat_index_burst(rid); burst < rq_bursts[rid]; burst++) read_expect.delete(entry_of(rid, burst));
      outstanding_reads[port].pop_front();
      rq_state[rid] = RQ_ANSWERED;
      return;
    end
    if (rq_doomed[rid] && doom_active && doom_edges[port] > CLOSE_EDGES && !continued)
      fail($sformatf("port %0d: normal read beat %0d fclk edges after mclk_rst_n asserted", port, doom_edges[port]));
    beat = rq_beats_received[rid];
    expected = read_expect[entry_of(rid, beat / 2)];
    if (data != expected[256 * (beat % 2) +: 256])
      fail($sformatf("port %0d: read data mismatch, request %0d burst %0d (address %h) beat %0d: got %h expected %h",
                     port, rid, beat / 2, burst_address(rid, beat / 2), beat % 2, data, expected[256 * (beat % 2) +: 256]));
    if (last != (beat == 2 * rq_bursts[rid] - 1))
      fail($sformatf("port %0d: rd_last %0d on beat %0d of %0d (request %0d)", port, last, beat, 2 * rq_bursts[rid], rid));
    rq_beats_received[rid]++;
    stat_read_beats++;
    if (beat % 2 == 1) begin
      read_expect.delete(entry_of(rid, beat / 2));
      if (!rq_doomed[rid] && rob_count[port] > 0) rob_count[port]--;
    end
    if (beat == 2 * rq_bursts[rid] - 1) begin
      if (trace_commands) $display("%0.3f ns: port %0d last read beat of request %0d", now_ns(), port, rid);
      outstanding_reads[port].pop_front();
      rq_state[rid] = RQ_ANSWERED;
    end
  endfunction

  // Write response seen on an initiator port
  function automatic void write_response(int port, logic [5:0] tag, bit error, bit continued);
    int rid;
    if (outstanding_writes[port].size() == 0) begin
      fail($sformatf("port %0d: write response (tag %0d) with no write outstanding", port, tag));
      return;
    end
    rid = outstanding_writes[port][0];
    if (trace_commands) $display("%0.3f ns: port %0d write response for request %0d, error %0d", now_ns(), port, rid, error);
    if (tag != 6'(rq_tag[rid])) fail($sformatf("port %0d: write response tag %0d, expected %0d (request %0d)", port, tag, rq_tag[rid], rid));
    if (rq_beats_sent[rid] != 2 * rq_bursts[rid])
      fail($sformatf("port %0d: write response for request %0d after %0d of %0d data beats", port, rid, rq_beats_sent[rid], 2 * rq_bursts[rid]));
    if (error) begin
      if (!rq_doomed[rid]) fail($sformatf("port %0d: write error for request %0d without an mclk reset", port, rid));
      stat_error_writes++;
    end else begin
      if (rq_doomed[rid] && doom_active && doom_edges[port] > CLOSE_EDGES && !continued)
        fail($sformatf("port %0d: normal write response %0d fclk edges after mclk_rst_n asserted", port, doom_edges[port]));
      if (rq_unissued[rid] != 0)
        fail($sformatf("port %0d: write response for request %0d with %0d WR commands not issued", port, rid, rq_unissued[rid]));
      else if (rq_wr_data_due[rid] != 0)
        fail($sformatf("port %0d: write response for request %0d with the data of %0d WRs not yet sent", port, rid, rq_wr_data_due[rid]));
    end
    release_write_claims(rid);
    outstanding_writes[port].pop_front();
    rq_state[rid] = RQ_ANSWERED;
  endfunction

  // Write-data beat accepted on an initiator port
  function automatic void write_beat_accepted(int port);
    int rid;
    int beat;
    if (write_stream[port].size() == 0) begin
      fail($sformatf("port %0d: write beat accepted with no write data due", port));
      return;
    end
    rid = write_stream[port][0];
    if (rq_state[rid] != RQ_ACCEPTED) fail($sformatf("port %0d: write beat of request %0d accepted before its command", port, rid));
    beat = write_stream_beat[port];
    rq_beats_sent[rid]++;
    stat_write_beats++;
    if (!rq_doomed[rid]) begin
      if (beat % 2 == 0) write_partial[port]++;
      else begin
        write_partial[port]--;
        write_complete[port]++;
      end
      check_write_buffer(port);
    end
    write_stream_beat[port]++;
    if (write_stream_beat[port] == 2 * rq_bursts[rid]) begin
      write_stream[port].pop_front();
      write_stream_beat[port] = 0;
      rq_data_done_ns[rid] = now_ns();
      if (rq_starve_limit[rid] > 0 && !rq_doomed[rid]) starve_watch(rid, now_ns());
    end
  endfunction

  // Each port may hold two accepted beats in its intake on top of the slots
  function automatic void check_write_buffer(int port);
    int total;
    total = 0;
    for (int other = 0; other < PORTS; other++) total += write_complete[other] + write_partial[other];
    if (write_complete[port] > write_port_max[port]) write_port_max[port] = write_complete[port];
    if (total > write_buffer_max) write_buffer_max = total;
    if (write_complete[port] + write_partial[port] > PORT_WRITE_BURSTS + INTAKE_BEATS)
      fail($sformatf("port %0d holds %0d write bursts ahead of WR issue", port, write_complete[port] + write_partial[port]));
    if (total > WRITE_BUFFER_SLOTS + INTAKE_BEATS * PORTS)
      fail($sformatf("write buffer holds %0d bursts (complete %0d %0d %0d %0d, partial %0d %0d %0d %0d)", total,
                     write_complete[0], write_complete[1], write_complete[2], write_complete[3],
                     write_partial[0], write_partial[1], write_partial[2], write_partial[3]));
  endfunction

  // Write beats still to be given for accepted requests
  function automatic bit write_data_due(int port);
    if (write_stream[port].size() == 0) return 0;
    return rq_state[write_stream[port][0]] == RQ_ACCEPTED;
  endfunction

  // Reset events
  function automatic void on_mclk_reset_assert();
    mclk_in_reset = 1;
    doom_active = 1;
    reopen_allowed = 0;
    prea_after_reset = -NEVER;
    for (int port = 0; port < PORTS; port++) begin
      doom_edges[port] = 0;
      foreach (outstanding_reads[port][index]) rq_doomed[outstanding_reads[port][index]] = 1;
      foreach (outstanding_writes[port][index]) begin
        rq_doomed[outstanding_writes[port][index]] = 1;
        mark_resync(outstanding_writes[port][index]);
      end
      rob_count[port] = 0;
      write_complete[port] = 0;
      write_partial[port] = 0;
    end
    pending_fifo.delete();
    pending_purge(0);
  endfunction

  function automatic void on_fclk_reset_assert();
    int rid;
    fclk_in_reset = 1;
    for (int port = 0; port < PORTS; port++) begin
      foreach (outstanding_reads[port][index]) begin
        rid = outstanding_reads[port][index];
        rq_state[rid] = RQ_DROPPED;
        for (int burst = rq_beats_received[rid] / 2; burst < rq_bursts[rid]; burst++) read_expect.delete(entry_of(rid, burst));
      end
      foreach (outstanding_writes[port][index]) begin
        rid = outstanding_writes[port][index];
        rq_state[rid] = RQ_DROPPED;
        release_write_claims(rid);
        mark_resync(rid);
      end
      outstanding_reads[port].delete();
      outstanding_writes[port].delete();
      // the initiator forgets data of accepted writes and keeps the rest of its plan
      while (write_stream[port].size() > 0 && rq_state[write_stream[port][0]] == RQ_DROPPED) begin
        write_stream[port].pop_front();
      end
      write_stream_beat[port] = 0;
      rob_count[port] = 0;
      write_complete[port] = 0;
      write_partial[port] = 0;
    end
    fclk_reset_cycle = mclk_cycle;
    fclk_ports_closed = 1;
    fclk_grace_end = mclk_cycle + FCLK_RESET_GRACE;
    // A synchronizer made late in the crossing run stops the picker one cycle later.
    if ($test$plusargs("late_sync")) fclk_grace_end++;
    fclk_purge_pending = 1;
  endfunction

  function automatic string state_summary();
    string text;
    text = "";
    for (int port = 0; port < PORTS; port++) begin
      text = {text, $sformatf(" port %0d: %0d planned, %0d reads and %0d writes outstanding, %0d bursts waiting, %0d write beats due;",
                              port, plan_queue[port].size(), outstanding_reads[port].size(), outstanding_writes[port].size(),
                              pending_port[port], write_stream[port].size())};
    end
    return text;
  endfunction

  // Scoreboard state
  function automatic bit all_answered();
    for (int port = 0; port < PORTS; port++) begin
      if (plan_queue[port].size() != 0) return 0;
      if (outstanding_reads[port].size() != 0) return 0;
      if (outstanding_writes[port].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      count += plan_queue[port].size() + outstanding_reads[port].size() + outstanding_writes[port].size();
    end
    return count;
  endfunction

endpackage
