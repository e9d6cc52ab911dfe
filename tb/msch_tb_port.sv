`timescale 1ns/1ps
// Initiator-port driver and checker
module msch_tb_port
  import msch_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         fclk,
  input  logic         fclk_rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [35:0]  cmd_addr,
  output logic [7:0]   cmd_length,
  output logic [11:0]  cmd_height,
  output logic [23:0]  cmd_stride,
  output logic [1:0]   cmd_qos,
  output logic [5:0]   cmd_tag,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  input  logic         wresp_valid_in,
  output logic         wresp_ready,
  input  logic [5:0]   wresp_tag,
  input  logic         wresp_error,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic [5:0]   rd_tag,
  input  logic         rd_last,
  input  logic         rd_error
);

  int presented_rid = -1;
  int cmd_gap = 0;
  int write_rid = -1;
  int write_beat = 0;
  int write_gap = 0;

  // Previous edge, for the hold rule
  bit previous_rd_pending = 0;
  logic [255:0] previous_rd_data = 0;
  logic [5:0] previous_rd_tag = 0;
  logic previous_rd_last = 0;
  logic previous_rd_error = 0;
  bit previous_wresp_pending = 0;
  logic [5:0] previous_wresp_tag = 0;
  logic previous_wresp_error = 0;
  bit reset_seen = 0;
  int edges_after_reset = 0;
  int response_wait = 0;
  bit wresp_blind = 0;

  initial begin
    cmd_valid = 0;
    cmd_write = 0;
    cmd_addr = '0;
    cmd_length = '0;
    cmd_height = '0;
    cmd_stride = '0;
    cmd_qos = '0;
    cmd_tag = '0;
    wr_valid = 0;
    wr_data = '0;
    wr_strb = '0;
    wresp_ready = 0;
    rd_ready = 0;
  end

  // A reset of the own domain may drop a valid output and leaves data and tags free for a while
  always @(negedge fclk_rst_n) begin
    reset_seen = 1;
    edges_after_reset = 0;
  end

  always @(posedge fclk) begin
    bit rd_continued;
    bit wresp_continued;
    bit rd_taken;
    bit wresp_taken;
    bit cmd_taken;
    logic [255:0] seen_data;
    logic seen_last;
    logic [5:0] seen_tag;
    logic wresp_valid;

    // the self-test makes the checker blind to every later write response
    if (wresp_valid_in && inject_now("wresp_lost")) wresp_blind = 1;
    wresp_valid = wresp_valid_in && !wresp_blind;

    if (doom_active) doom_edges[PORT]++;
    if (trace_port == PORT)
      $display("%0.3f ns: port %0d cmd %0d/%0d wr %0d/%0d wresp %0d/%0d rd %0d/%0d", now_ns(), PORT, cmd_valid, cmd_ready,
               wr_valid, wr_ready, wresp_valid, wresp_ready, rd_valid, rd_ready);

    // Outputs in reset
    if (!fclk_rst_n && (cmd_ready || wr_ready || wresp_valid_in || rd_valid))
      fail($sformatf("port %0d: valid or ready high while fclk_rst_n is asserted", PORT));

    // Payload zero while valid is low. Data and tags are free in reset and in the first two edges after it.
    if (fclk_rst_n && edges_after_reset < 3) edges_after_reset++;
    if (!wresp_valid_in && (wresp_error || (edges_after_reset > 2 && wresp_tag != 0)))
      fail($sformatf("port %0d: write-response payload nonzero while wresp_valid is low", PORT));
    if (!rd_valid && (rd_last || rd_error || (edges_after_reset > 2 && (rd_data != 0 || rd_tag != 0))))
      fail($sformatf("port %0d: read payload nonzero while rd_valid is low", PORT));

    // A valid output is held until its transfer
    rd_continued = previous_rd_pending && !reset_seen;
    if (rd_continued) begin
      if (!rd_valid) fail($sformatf("port %0d: rd_valid dropped before its transfer", PORT));
      else if (rd_data != previous_rd_data || rd_tag != previous_rd_tag || rd_last != previous_rd_last
               || rd_error != previous_rd_error)
        fail($sformatf("port %0d: read payload changed before its transfer", PORT));
    end
    wresp_continued = previous_wresp_pending && !reset_seen;
    if (wresp_continued) begin
      if (!wresp_valid) fail($sformatf("port %0d: wresp_valid dropped before its transfer", PORT));
      else if (wresp_tag != previous_wresp_tag || wresp_error != previous_wresp_error)
        fail($sformatf("port %0d: write-response payload changed before its transfer", PORT));
    end
    reset_seen = !fclk_rst_n;

    // Capacity and closed ports
    if (cmd_ready && (outstanding_reads[PORT].size() + int'(inject == "rd_capacity") >= MAX_OUTSTANDING
                      || outstanding_writes[PORT].size() >= MAX_OUTSTANDING))
      fail($sformatf("port %0d: cmd_ready high with %0d reads and %0d writes outstanding", PORT,
                     outstanding_reads[PORT].size(), outstanding_writes[PORT].size()));
    if (cmd_ready && doom_active && !reopen_allowed && doom_edges[PORT] > CLOSE_EDGES)
      fail($sformatf("port %0d: cmd_ready high %0d fclk edges after mclk_rst_n asserted, before PREA and t_rpab", PORT, doom_edges[PORT]));
    if (cmd_ready && mclk_cycle < fclk_drain_until)
      fail($sformatf("port %0d: cmd_ready high before the WR data and read returns of the fclk reset drained", PORT));
    if (wr_ready && !write_data_due(PORT))
      fail($sformatf("port %0d: wr_ready high with no beat of an accepted write due", PORT));

    // A write whose WRs have all issued is answered while the initiator is ready
    if (outstanding_writes[PORT].size() > 0 && rq_unissued[outstanding_writes[PORT][0]] == 0
        && !rq_doomed[outstanding_writes[PORT][0]] && wresp_ready && !wresp_valid && fclk_rst_n) begin
      response_wait++;
      if (response_wait > RESPONSE_BOUND)
        fail($sformatf("port %0d: no write response for request %0d, %0d fclk cycles with wresp_ready high after its last WR issued",
                       PORT, outstanding_writes[PORT][0], response_wait));
    end else if (wresp_valid || outstanding_writes[PORT].size() == 0) begin
      response_wait = 0;
    end

    // Transfers
    rd_taken = rd_valid && rd_ready;
    wresp_taken = wresp_valid && wresp_ready;
    cmd_taken = cmd_valid && cmd_ready;
    if (rd_taken) begin
      seen_data = rd_data;
      seen_last = rd_last;
      if (inject_now("rd_data")) seen_data[0] = !seen_data[0];
      if (inject_now("rd_last")) seen_last = !seen_last;
      read_beat(PORT, rd_tag, seen_data, seen_last, rd_error, rd_continued);
    end
    if (wresp_taken) begin
      seen_tag = wresp_tag;
      if (inject_now("wresp_tag")) seen_tag[0] = !seen_tag[0];
      write_response(PORT, seen_tag, wresp_error, wresp_continued);
    end
    if (wr_valid && wr_ready) begin
      if (write_stream[PORT].size() == 0 || write_stream[PORT][0] != write_rid || write_stream_beat[PORT] != write_beat)
        fail($sformatf("port %0d: testbench lost track of its write data", PORT));
      write_beat_accepted(PORT);
      write_rid = -1;
    end
    if (cmd_taken) begin
      if (!fclk_rst_n) fail($sformatf("port %0d: command accepted in fclk reset", PORT));
      accept_request(presented_rid);
      void'(plan_queue[PORT].pop_front());
      presented_rid = -1;
      cmd_gap = random_range(0, cmd_gap_max[PORT]);
    end

    previous_rd_pending = rd_valid && !rd_taken;
    previous_rd_data = rd_data;
    previous_rd_tag = rd_tag;
    previous_rd_last = rd_last;
    previous_rd_error = rd_error;
    previous_wresp_pending = wresp_valid && !wresp_taken;
    previous_wresp_tag = wresp_tag;
    previous_wresp_error = wresp_error;

    // Next command
    if (presented_rid < 0) begin
      if (cmd_gap > 0) cmd_gap--;
      else if (plan_queue[PORT].size() > 0) presented_rid = plan_queue[PORT][0];
    end
    if (presented_rid >= 0) begin
      cmd_valid <= 1;
      cmd_write <= rq_write[presented_rid];
      cmd_addr <= rq_addr[presented_rid];
      cmd_length <= 8'(rq_length[presented_rid]);
      cmd_height <= 12'(rq_height[presented_rid]);
      cmd_stride <= rq_stride[presented_rid];
      cmd_qos <= 2'(rq_qos[presented_rid]);
      cmd_tag <= 6'(rq_tag[presented_rid]);
    end else begin
      cmd_valid <= 0;
      cmd_write <= 0;
      cmd_addr <= '0;
      cmd_length <= '0;
      cmd_height <= '0;
      cmd_stride <= '0;
      cmd_qos <= '0;
      cmd_tag <= '0;
    end

    // Next write beat; a beat whose request an fclk reset dropped is withdrawn
    if (write_rid >= 0 && (write_stream[PORT].size() == 0 || write_stream[PORT][0] != write_rid)) write_rid = -1;
    if (write_rid < 0) begin
      if (write_gap > 0) write_gap--;
      else if (write_stream[PORT].size() > 0) begin
        write_rid = write_stream[PORT][0];
        write_beat = write_stream_beat[PORT];
        write_gap = random_range(0, write_gap_max[PORT]);
      end
    end
    if (write_rid >= 0) begin
      wr_valid <= 1;
      wr_data <= write_beat_data(write_rid, write_beat);
      wr_strb <= write_beat_strobe(write_rid, write_beat);
    end else begin
      wr_valid <= 0;
      wr_data <= '0;
      wr_strb <= '0;
    end

    // a test may let a fixed number of read beats through and then hold
    if (read_beat_allowance[PORT] >= 0) begin
      if (rd_taken && read_beat_allowance[PORT] > 0) read_beat_allowance[PORT]--;
      rd_ready <= read_beat_allowance[PORT] > 0;
    end else begin
      rd_ready <= random_chance(read_ready_percent[PORT]);
    end
    wresp_ready <= random_chance(wresp_ready_percent[PORT]);
  end

endmodule
