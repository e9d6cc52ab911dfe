`timescale 1ns/1ps
// Ootype-MSCH top-level testbench
module msch_tb;
  import msch_tb_pkg::*;

  // Clocks and resets
  logic mclk = 0;
  logic fclk = 0;
  logic rclk = 0;
  logic tclk = 0;
  logic test_mode = 0;
  logic mclk_rst_n = 0;
  logic fclk_rst_n = 0;
  logic rclk_rst_n = 0;
  logic checks_on = 0;

  // Initiator ports, index 0 to 3 is dec, dsp, gpu, cpu
  logic         cmd_valid [PORTS];
  logic         cmd_ready [PORTS];
  logic         cmd_write [PORTS];
  logic [35:0]  cmd_addr [PORTS];
  logic [7:0]   cmd_length [PORTS];
  logic [11:0]  cmd_height [PORTS];
  logic [23:0]  cmd_stride [PORTS];
  logic [1:0]   cmd_qos [PORTS];
  logic [5:0]   cmd_tag [PORTS];
  logic         wr_valid [PORTS];
  logic         wr_ready [PORTS];
  logic [255:0] wr_data [PORTS];
  logic [31:0]  wr_strb [PORTS];
  logic         wresp_valid [PORTS];
  logic         wresp_ready [PORTS];
  logic [5:0]   wresp_tag [PORTS];
  logic         wresp_error [PORTS];
  logic         rd_valid [PORTS];
  logic         rd_ready [PORTS];
  logic [255:0] rd_data [PORTS];
  logic [5:0]   rd_tag [PORTS];
  logic         rd_last [PORTS];
  logic         rd_error [PORTS];

  // Back end, registers, test
  logic         be_cmd_valid;
  logic [2:0]   be_cmd_op;
  logic [3:0]   be_cmd_bank;
  logic [17:0]  be_cmd_row;
  logic [5:0]   be_cmd_col;
  logic [6:0]   be_cmd_id;
  logic         be_wr_valid;
  logic [255:0] be_wr_data;
  logic [31:0]  be_wr_strb;
  logic         be_rd_valid;
  logic [255:0] be_rd_data;
  logic [6:0]   be_rd_id;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Clock pins of the block. In test mode they stay low and the testbench
  // runs every domain of its own on tclk.
  logic mclk_pin = 0;
  logic fclk_pin = 0;
  logic rclk_pin = 0;

  msch dut (
    .mclk            (mclk_pin),
    .fclk            (fclk_pin),
    .rclk            (rclk_pin),
    .tclk            (tclk),
    .mclk_rst_n      (mclk_rst_n),
    .fclk_rst_n      (fclk_rst_n),
    .rclk_rst_n      (rclk_rst_n),
    .dec_cmd_valid   (cmd_valid[0]),
    .dec_cmd_ready   (cmd_ready[0]),
    .dec_cmd_write   (cmd_write[0]),
    .dec_cmd_addr    (cmd_addr[0]),
    .dec_cmd_length  (cmd_length[0]),
    .dec_cmd_height  (cmd_height[0]),
    .dec_cmd_stride  (cmd_stride[0]),
    .dec_cmd_qos     (cmd_qos[0]),
    .dec_cmd_tag     (cmd_tag[0]),
    .dec_wr_valid    (wr_valid[0]),
    .dec_wr_ready    (wr_ready[0]),
    .dec_wr_data     (wr_data[0]),
    .dec_wr_strb     (wr_strb[0]),
    .dec_wresp_valid (wresp_valid[0]),
    .dec_wresp_ready (wresp_ready[0]),
    .dec_wresp_tag   (wresp_tag[0]),
    .dec_wresp_error (wresp_error[0]),
    .dec_rd_valid    (rd_valid[0]),
    .dec_rd_ready    (rd_ready[0]),
    .dec_rd_data     (rd_data[0]),
    .dec_rd_tag      (rd_tag[0]),
    .dec_rd_last     (rd_last[0]),
    .dec_rd_error    (rd_error[0]),
    .dsp_cmd_valid   (cmd_valid[1]),
    .dsp_cmd_ready   (cmd_ready[1]),
    .dsp_cmd_write   (cmd_write[1]),
    .dsp_cmd_addr    (cmd_addr[1]),
    .dsp_cmd_length  (cmd_length[1]),
    .dsp_cmd_height  (cmd_height[1]),
    .dsp_cmd_stride  (cmd_stride[1]),
    .dsp_cmd_qos     (cmd_qos[1]),
    .dsp_cmd_tag     (cmd_tag[1]),
    .dsp_wr_valid    (wr_valid[1]),
    .dsp_wr_ready    (wr_ready[1]),
    .dsp_wr_data     (wr_data[1]),
    .dsp_wr_strb     (wr_strb[1]),
    .dsp_wresp_valid (wresp_valid[1]),
    .dsp_wresp_ready (wresp_ready[1]),
    .dsp_wresp_tag   (wresp_tag[1]),
    .dsp_wresp_error (wresp_error[1]),
    .dsp_rd_valid    (rd_valid[1]),
    .dsp_rd_ready    (rd_ready[1]),
    .dsp_rd_data     (rd_data[1]),
    .dsp_rd_tag      (rd_tag[1]),
    .dsp_rd_last     (rd_last[1]),
    .dsp_rd_error    (rd_error[1]),
    .gpu_cmd_valid   (cmd_valid[2]),
    .gpu_cmd_ready   (cmd_ready[2]),
    .gpu_cmd_write   (cmd_write[2]),
    .gpu_cmd_addr    (cmd_addr[2]),
    .gpu_cmd_length  (cmd_length[2]),
    .gpu_cmd_height  (cmd_height[2]),
    .gpu_cmd_stride  (cmd_stride[2]),
    .gpu_cmd_qos     (cmd_qos[2]),
    .gpu_cmd_tag     (cmd_tag[2]),
    .gpu_wr_valid    (wr_valid[2]),
    .gpu_wr_ready    (wr_ready[2]),
    .gpu_wr_data     (wr_data[2]),
    .gpu_wr_strb     (wr_strb[2]),
    .gpu_wresp_valid (wresp_valid[2]),
    .gpu_wresp_ready (wresp_ready[2]),
    .gpu_wresp_tag   (wresp_tag[2]),
    .gpu_wresp_error (wresp_error[2]),
    .gpu_rd_valid    (rd_valid[2]),
    .gpu_rd_ready    (rd_ready[2]),
    .gpu_rd_data     (rd_data[2]),
    .gpu_rd_tag      (rd_tag[2]),
    .gpu_rd_last     (rd_last[2]),
    .gpu_rd_error    (rd_error[2]),
    .cpu_cmd_valid   (cmd_valid[3]),
    .cpu_cmd_ready   (cmd_ready[3]),
    .cpu_cmd_write   (cmd_write[3]),
    .cpu_cmd_addr    (cmd_addr[3]),
    .cpu_cmd_length  (cmd_length[3]),
    .cpu_cmd_height  (cmd_height[3]),
    .cpu_cmd_stride  (cmd_stride[3]),
    .cpu_cmd_qos     (cmd_qos[3]),
    .cpu_cmd_tag     (cmd_tag[3]),
    .cpu_wr_valid    (wr_valid[3]),
    .cpu_wr_ready    (wr_ready[3]),
    .cpu_wr_data     (wr_data[3]),
    .cpu_wr_strb     (wr_strb[3]),
    .cpu_wresp_valid (wresp_valid[3]),
    .cpu_wresp_ready (wresp_ready[3]),
    .cpu_wresp_tag   (wresp_tag[3]),
    .cpu_wresp_error (wresp_error[3]),
    .cpu_rd_valid    (rd_valid[3]),
    .cpu_rd_ready    (rd_ready[3]),
    .cpu_rd_data     (rd_data[3]),
    .cpu_rd_tag      (rd_tag[3]),
    .cpu_rd_last     (rd_last[3]),
    .cpu_rd_error    (rd_error[3]),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_op       (be_cmd_op),
    .be_cmd_bank     (be_cmd_bank),
    .be_cmd_row      (be_cmd_row),
    .be_cmd_col      (be_cmd_col),
    .be_cmd_id       (be_cmd_id),
    .be_wr_valid     (be_wr_valid),
    .be_wr_data      (be_wr_data),
    .be_wr_strb      (be_wr_strb),
    .be_rd_valid     (be_rd_valid),
    .be_rd_data      (be_rd_data),
    .be_rd_id        (be_rd_id),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    msch_tb_port #(.PORT(port)) u_port (
      .fclk        (fclk),
      .fclk_rst_n  (fclk_rst_n),
      .cmd_valid   (cmd_valid[port]),
      .cmd_ready   (cmd_ready[port]),
      .cmd_write   (cmd_write[port]),
      .cmd_addr    (cmd_addr[port]),
      .cmd_length  (cmd_length[port]),
      .cmd_height  (cmd_height[port]),
      .cmd_stride  (cmd_stride[port]),
      .cmd_qos     (cmd_qos[port]),
      .cmd_tag     (cmd_tag[port]),
      .wr_valid    (wr_valid[port]),
      .wr_ready    (wr_ready[port]),
      .wr_data     (wr_data[port]),
      .wr_strb     (wr_strb[port]),
      .wresp_valid_in (wresp_valid[port]),
      .wresp_ready (wresp_ready[port]),
      .wresp_tag   (wresp_tag[port]),
      .wresp_error (wresp_error[port]),
      .rd_valid    (rd_valid[port]),
      .rd_ready    (rd_ready[port]),
      .rd_data     (rd_data[port]),
      .rd_tag      (rd_tag[port]),
      .rd_last     (rd_last[port]),
      .rd_error    (rd_error[port])
    );
  end

  msch_tb_dram u_dram (
    .mclk         (mclk),
    .mclk_rst_n   (mclk_rst_n),
    .checks_on    (checks_on),
    .be_cmd_valid (be_cmd_valid),
    .be_cmd_op    (be_cmd_op),
    .be_cmd_bank  (be_cmd_bank),
    .be_cmd_row   (be_cmd_row),
    .be_cmd_col   (be_cmd_col),
    .be_cmd_id    (be_cmd_id),
    .be_wr_valid  (be_wr_valid),
    .be_wr_data   (be_wr_data),
    .be_wr_strb   (be_wr_strb),
    .be_rd_valid  (be_rd_valid),
    .be_rd_data   (be_rd_data),
    .be_rd_id     (be_rd_id),
    .scan_out     (scan_out)
  );

  // Clock generation. mclk takes its period from +period_ns, in whole
  // picoseconds split over the two phases so that the period is exact.
  int mclk_high_ps = 555;
  int mclk_low_ps = 556;
  real run_mclk_period_ns = 1.111;

  // A test may move mclk to another period; the next phase takes it
  function automatic void set_mclk_period(real period);
    mclk_high_ps = $rtoi(period * 1000.0 + 0.5) / 2;
    mclk_low_ps = $rtoi(period * 1000.0 + 0.5) - mclk_high_ps;
    mclk_period_ns = real'(mclk_high_ps + mclk_low_ps) / 1000.0;
    $display("%0.3f ns: mclk period %0.3f ns from mclk cycle %0d", now_ns(), mclk_period_ns, mclk_cycle);
  endfunction

  initial begin
    real period;
    period = 1.111;
    if ($value$plusargs("period_ns=%f", period)) mclk_period_ns = period;
    mclk_high_ps = int'(mclk_period_ns * 1000.0 + 0.5) / 2;
    mclk_low_ps = int'(mclk_period_ns * 1000.0 + 0.5) - mclk_high_ps;
    mclk_period_ns = real'(mclk_high_ps + mclk_low_ps) / 1000.0;
    run_mclk_period_ns = mclk_period_ns;
    if ($test$plusargs("test=testmode")) begin
      test_mode = 1;
      test_mode_run = 1;
      mclk_period_ns = TCLK_PERIOD_NS;
      fclk_period_ns = TCLK_PERIOD_NS;
      rclk_period_ns = TCLK_PERIOD_NS;
      #0.2;
      forever begin
        #(TCLK_PERIOD_NS / 2.0);
        tclk = 1;
        mclk = 1;
        fclk = 1;
        rclk = 1;
        #(TCLK_PERIOD_NS / 2.0);
        tclk = 0;
        mclk = 0;
        fclk = 0;
        rclk = 0;
      end
    end
    #0.2;
    forever begin
      #(real'(mclk_low_ps) / 1000.0);
      mclk = 1;
      mclk_pin = 1;
      #(real'(mclk_high_ps) / 1000.0);
      mclk = 0;
      mclk_pin = 0;
    end
  end

  initial begin
    if (!$test$plusargs("test=testmode")) begin
      #0.517;
      forever begin
        #0.625;
        fclk = 1;
        fclk_pin = 1;
        #0.625;
        fclk = 0;
        fclk_pin = 0;
      end
    end
  end

  initial begin
    if (!$test$plusargs("test=testmode")) begin
      #1.3;
      forever begin
        #5.0;
        rclk = 1;
        rclk_pin = 1;
        #5.0;
        rclk = 0;
        rclk_pin = 0;
      end
    end
  end

  // Register port driver and monitor. Tests queue requests here; a queued
  // request marked back-to-back follows the previous one in the cycle after
  // its acknowledge.
  bit reg_queue_write [$];
  logic [15:0] reg_queue_address [$];
  logic [31:0] reg_queue_data [$];
  bit reg_queue_back [$];
  logic [31:0] reg_result [int];
  int reg_posted = 0;
  int reg_completed = 0;
  int reg_waited = 0;
  bit reg_hold_in_reset = 0;
  int rclk_edges_after_reset = 0;
  real last_write_ack_ns = 0.0;
  longint rclk_copy_until = -NEVER;

  always @(posedge rclk) begin
    bit present;
    rclk_cycle++;
    if (checks_on) begin
      if (!rclk_rst_n && reg_ack) fail("reg_ack high while rclk_rst_n is asserted");
      // reg_rdata is free in reset and in the first two edges after it
      if (rclk_rst_n && rclk_edges_after_reset < 3) rclk_edges_after_reset++;
      if (!reg_ack && rclk_edges_after_reset > 2 && reg_rdata != 0) fail("reg_rdata nonzero while reg_ack is low");
      if (reg_ack && !reg_req) fail("reg_ack with no request");
    end
    present = 0;
    if (reg_req) begin
      if (!rclk_rst_n) reg_waited = 0;
      else reg_waited++;
      if (reg_ack) begin
        register_done(reg_rdata);
        present = reg_queue_write.size() > 0 && reg_queue_back[0];
      end else if (reg_waited > REG_ACK_BOUND + 1) begin
        fail($sformatf("reg_ack did not follow the request to %h within %0d rclk cycles", reg_addr, REG_ACK_BOUND));
      end
    end else begin
      present = reg_queue_write.size() > 0 && (rclk_rst_n || reg_hold_in_reset);
    end
    if (present) begin
      reg_req <= 1;
      reg_write <= reg_queue_write[0];
      reg_addr <= reg_queue_address[0];
      reg_wdata <= reg_queue_write[0] ? reg_queue_data[0] : 32'd0;
      reg_waited = 0;
    end else if (!reg_req || reg_ack) begin
      reg_req <= 0;
      reg_write <= 0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end
  end

  function automatic void register_done(logic [31:0] data);
    bit write;
    logic [15:0] address;
    write = reg_queue_write.pop_front();
    address = reg_queue_address.pop_front() & 16'hFFFC;
    void'(reg_queue_back.pop_front());
    if (write) begin
      if (data != 0) fail("reg_rdata nonzero on a write acknowledge");
      register_written(address, reg_queue_data.pop_front());
    end else begin
      void'(reg_queue_data.pop_front());
      register_check(address, data);
    end
    reg_result[reg_completed] = data;
    reg_completed++;
  endfunction

  // Reset events of the domains
  always @(negedge fclk_rst_n) if (checks_on) on_fclk_reset_assert();
  always @(negedge mclk_rst_n) if (trace_commands) $display("%0.3f ns: mclk_rst_n asserted", now_ns());
  always @(posedge fclk_rst_n) fclk_in_reset = 0;

  // A register write made while the ports are closed by an fclk reset is in
  // force on both sides once they open, so its window ends there
  int held_windows [$];

  always @(posedge fclk) begin
    if (fclk_ports_closed && fclk_rst_n && (cmd_ready[0] || cmd_ready[1] || cmd_ready[2] || cmd_ready[3])) begin
      fclk_ports_closed = 0;
      foreach (held_windows[index]) begin
        if (hist_end[held_windows[index]] == NEVER) hist_end[held_windows[index]] = mclk_cycle;
      end
      held_windows.delete();
    end
  end

  always @(negedge rclk_rst_n) if (checks_on) reset_registers();
  always @(negedge rclk_rst_n) rclk_edges_after_reset = 0;

  always @(posedge rclk_rst_n) begin
    if (checks_on) begin
      // the defaults reach the data domains with the first copy after the release
      history_close(mclk_cycle + ns_to_mclk(16 * rclk_period_ns) + 4);
      rclk_copy_until = rclk_cycle + 16;
    end
  end

  function automatic void reset_registers();
    int fields [$];
    int values [$];
    foreach (reg_shadow[address]) begin
      reg_shadow[address] = reg_default(address);
      fields_of(address, reg_default(address), fields, values);
      foreach (fields[index]) history_push(fields[index], values[index], mclk_cycle, NEVER);
    end

  endfunction

  // Progress watchdog
  int last_progress_count = 0;
  longint last_progress_cycle = 0;
  real watchdog_ns = 100000.0;

  always @(posedge mclk) begin
    int progress;
    progress = stat_read_beats + stat_write_beats + stat_requests + stat_error_reads + stat_error_writes
               + stat_commands[1] + stat_commands[2] + stat_commands[3] + stat_commands[4];
    if (progress != last_progress_count || outstanding_count() == 0) begin
      last_progress_count = progress;
      last_progress_cycle = mclk_cycle;
    end
    if (checks_on && mclk_cycle - last_progress_cycle > 20000)
      fail($sformatf("no progress for 20000 mclk cycles;%s", state_summary()));
    if (now_ns() > watchdog_ns) fail($sformatf("watchdog: the test did not finish within %0.0f ns;%s", watchdog_ns, state_summary()));
  end

  // Register access from a test
  function automatic int register_post(bit write, logic [15:0] address, logic [31:0] data, bit back_to_back = 0);
    reg_queue_write.push_back(write);
    reg_queue_address.push_back(address);
    reg_queue_data.push_back(data);
    reg_queue_back.push_back(back_to_back);
    reg_posted++;
    return reg_posted - 1;
  endfunction

  task automatic register_wait(int ticket);
    while (reg_completed <= ticket) @(posedge rclk);
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int ticket;
    ticket = register_post(write, address, data);
    register_wait(ticket);
    read_data = reg_result[ticket];
  endtask

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    int fields [$];
    int values [$];
    int old_fields [$];
    int old_values [$];
    longint window;
    last_write_ack_ns = now_ns();
    if (trace_commands) $display("%0.3f ns: register %h written with %h at mclk cycle %0d", now_ns(), address, data, mclk_cycle);
    if (!reg_is_rw(address)) return;
    // reg_ack rose one rclk edge before the testbench sees it
    window = fclk_ports_closed ? NEVER : mclk_cycle + ns_to_mclk(copy_bound_ns(5) - rclk_period_ns) + 4;
    fields_of(address, data & reg_mask(address), fields, values);
    fields_of(address, reg_shadow[address], old_fields, old_values);
    foreach (fields[index]) begin
      if (values[index] != old_values[index]) begin
        if (window == NEVER) held_windows.push_back(hist_field.size());
        history_push(fields[index], values[index], mclk_cycle, window);
      end
    end
    reg_shadow[address] = data & reg_mask(address);
  endfunction

  // Time after a write's reg_ack by which its copy is in force (5 rclk
  // cycles) or copy_pending is low (8), plus 9 cycles of the slower data clock
  function automatic real copy_bound_ns(int rclk_cycles);
    real slower;
    slower = mclk_period_ns > fclk_period_ns ? mclk_period_ns : fclk_period_ns;
    return real'(rclk_cycles) * rclk_period_ns + 9.0 * slower;
  endfunction

  // Once copy_pending reads 0 every written value is in force
  function automatic void copy_seen_done();
    foreach (hist_end[index]) begin
      if (hist_end[index] != NEVER && hist_end[index] > mclk_cycle + 2) hist_end[index] = mclk_cycle + 2;
    end
  endfunction

  // The testbench sees both acknowledges one edge late, and a read returns
  // the flag as the edge before its access left it.
  function automatic void register_check(logic [15:0] address, logic [31:0] data);
    logic [31:0] expected;
    if (address == REG_ID) expected = ID_VALUE;
    else if (address == REG_STATUS) begin
      expected = 32'd0;
      if (data[0] && now_ns() - last_write_ack_ns > copy_bound_ns(9) && rclk_cycle > rclk_copy_until)
        fail($sformatf("STATUS.copy_pending still set %0.1f ns after the reg_ack of the last write, at most %0.1f ns allowed",
                       now_ns() - last_write_ack_ns - rclk_period_ns, copy_bound_ns(8)));
      if (!data[0] && rclk_rst_n && !fclk_ports_closed && !mclk_in_reset) copy_seen_done();
      data[0] = 0;
    end else if (reg_is_rw(address)) expected = reg_shadow[address];
    else expected = 32'd0;
    if (data != expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endfunction

  task automatic set_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic check_register(logic [15:0] address);
    logic [31:0] unused;
    register_access(0, address, 32'd0, unused);
  endtask

  // Waiting
  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_fclk(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  function automatic bit drained();
    if (!all_answered() || pending_total != 0) return 0;
    if (u_dram.wr_cycle.size() != 0 || u_dram.rd_cycle.size() != 0) return 0;
    for (int port = 0; port < PORTS; port++) if (write_stream[port].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit_cycles = 60000);
    longint start;
    start = mclk_cycle;
    while (!drained()) begin
      @(posedge mclk);
      if (mclk_cycle - start > limit_cycles) begin
        fail($sformatf("traffic did not drain within %0d mclk cycles;%s", limit_cycles, state_summary()));
        return;
      end
    end
  endtask

  task automatic wait_settled();
    while (mclk_cycle <= fields_settled(0, F_COUNT - 1)) @(posedge mclk);
  endtask

  task automatic wait_reopen();
    while (!reopen_allowed || fclk_in_reset || mclk_in_reset) @(posedge mclk);
  endtask

  // Random traffic inside each port's own region (address bits 33:32)
  bit traffic_on = 0;
  bit traffic_port [PORTS] = '{1, 1, 1, 1};
  int traffic_write_percent = 50;
  int traffic_row_base = 256;
  int traffic_rows = 4;
  int traffic_max_length = 15;
  int traffic_max_height = 3;
  int traffic_banks = 16;

  function automatic int random_request(int port);
    int length;
    int height;
    int choice;
    logic [23:0] stride;
    logic [35:0] address;
    choice = random_range(0, 99);
    if (choice < 65) length = random_range(0, 3);
    else if (choice < 92) length = random_range(4, 15);
    else length = random_range(16, 63);
    if (length > traffic_max_length) length = traffic_max_length;
    choice = random_range(0, 99);
    if (choice < 65) height = 0;
    else if (choice < 93) height = random_range(1, 3);
    else height = random_range(4, 7);
    if (height > traffic_max_height) height = traffic_max_height;
    case (random_range(0, 6))
      0: stride = 24'd0;
      1: stride = 24'((length + 1) * 64);
      2: stride = 24'(64 * random_range(1, 8));
      3: stride = 24'h00_1000;
      4: stride = 24'h01_0000;
      5: stride = 24'(65536 * random_range(1, 3) + 4096 * random_range(0, 15));
      default: stride = 24'(64 * random_range(1, 200));
    endcase
    address = make_addr(port, traffic_row_base + random_range(0, traffic_rows - 1), random_range(0, traffic_banks - 1), random_range(0, 63));
    address[35:34] = 2'(random_range(0, 3));
    return plan(port, random_chance(traffic_write_percent), address, length, height, stride, random_range(0, 3),
                random_chance(60) ? 0 : random_range(1, 4));
  endfunction

  always @(posedge fclk) begin
    if (traffic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        if (traffic_port[port] && plan_queue[port].size() < 2) void'(random_request(port));
      end
    end
  end

  // Summary
  task automatic finish_test(string checked);
    $display("SUMMARY %s: %s; %0d requests, %0d read and %0d write bursts, %0d read and %0d write beats at the ports, %0d WR data checked, commands ACT %0d RD %0d WR %0d PRE %0d PREA %0d REFAB %0d REFPB %0d, %0d error answers, %0d mclk cycles checked",
             test_name, checked, stat_requests, stat_read_bursts, stat_write_bursts, stat_read_beats, stat_write_beats,
             stat_wr_checked, stat_commands[1], stat_commands[2], stat_commands[3], stat_commands[4], stat_commands[5],
             stat_commands[6], stat_commands[7], stat_error_reads + stat_error_writes, stat_cycles_checked);
    if (error_count != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // Power-on: all three resets together, released in turn
  task automatic power_on();
    #60;
    checks_on = 1;
    on_mclk_reset_assert();
    on_fclk_reset_assert();
    mclk_in_reset = 1;
    #40.3 rclk_rst_n = 1;
    #7.1 fclk_rst_n = 1;
    #3.7 mclk_rst_n = 1;
    wait_reopen();
  endtask

  `include "msch_tb_tests.svh"
  `include "msch_tb_schedule.svh"

  initial begin
    int seed;
    model_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    trace_commands = $test$plusargs("trace");
    if ($value$plusargs("trace_port=%d", trace_port)) ;
    if ($value$plusargs("inject_at=%d", inject_at)) ;
    if ($value$plusargs("inject=%s", inject)) $display("injecting a fault into %s at its event %0d", inject, inject_at);
    random_state = mix32(seed * 32'h9e37_79b9 + 32'h1234_5678) | 1;
    $timeformat(-9, 3, " ns", 12);
    power_on();
    run_test();
  end

endmodule
