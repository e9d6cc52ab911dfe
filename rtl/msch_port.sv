// One initiator port: command intake, write-data intake toward the write
// buffer, write responses and read-data return. Requests are tracked from
// acceptance until they are answered, so that after an mclk reset every one of
// them can still be answered, with the error bit, in request order. The port
// owns the clock gate of its slice, which also clocks its unroller and the
// read side of its reorder buffer.
module msch_port
  import msch_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      output_rst_n,
  input  logic                      scan_en,
  output logic                      slice_clk,

  // run state, synchronized into fclk; drained only once answered after an fclk reset
  input  logic                      config_valid,
  input  logic                      mclk_run,
  input  logic                      mclk_drained,
  output logic                      port_clear,

  // initiator port
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic                      cmd_write,
  input  logic [35:0]               cmd_addr,
  input  logic [7:0]                cmd_length,
  input  logic [11:0]               cmd_height,
  input  logic [23:0]               cmd_stride,
  input  logic [1:0]                cmd_qos,
  input  logic [TAG_BITS-1:0]       cmd_tag,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [DATA_BITS-1:0]      wr_data,
  input  logic [STRB_BITS-1:0]      wr_strb,
  output logic                      wresp_valid,
  input  logic                      wresp_ready,
  output logic [TAG_BITS-1:0]       wresp_tag,
  output logic                      wresp_error,
  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [DATA_BITS-1:0]      rd_data,
  output logic [TAG_BITS-1:0]       rd_tag,
  output logic                      rd_last,
  output logic                      rd_error,

  // unroller
  output logic                      request_valid,
  input  logic                      request_ready,
  output request_t                  request,
  input  logic                      read_alloc_valid,
  input  logic [ROB_SLOT_BITS-1:0]  read_alloc_slot,
  input  logic                      read_alloc_last,

  // write buffer
  output logic                      beat_valid,
  output logic                      beat_number,
  output logic [DATA_BITS-1:0]      beat_data,
  output logic [STRB_BITS-1:0]      beat_strb,
  input  logic                      beat_grant,

  // write retire pointer, Gray code from mclk
  input  logic [WSEQ_BITS:0]        write_retire_gray,

  // reorder buffer read side
  input  logic                      rob_valid,
  input  logic [DATA_BITS-1:0]      rob_data,
  input  logic [ROB_SLOT_BITS-1:0]  rob_slot,
  input  logic                      rob_beat,
  output logic                      rob_take
);

  localparam int REQUEST_INDEX_BITS = $clog2(MAX_READ_REQUESTS);
  localparam int REQUEST_POINTER_BITS = REQUEST_INDEX_BITS + 1;

  typedef logic [REQUEST_POINTER_BITS-1:0] request_pointer_t;

  // run state
  logic                             open;
  logic                             open_next;
  logic                             ready_to_open;
  logic                             slice_enable;

  // command intake
  logic                             cmd_ready_q;
  logic                             cmd_ready_next;
  logic                             cmd_accept;
  logic                             accept_read;
  logic                             accept_write;
  logic                             intake_valid;
  logic                             intake_valid_next;
  request_t                         intake;

  // read requests
  logic [TAG_BITS-1:0]              read_tags [MAX_READ_REQUESTS];
  request_pointer_t                 read_head;
  request_pointer_t                 read_tail;
  request_pointer_t                 read_pending;
  request_pointer_t                 read_pending_next;
  request_pointer_t                 read_total;
  request_pointer_t                 read_total_next;
  logic                             read_pop;

  // write requests
  logic [TAG_BITS-1:0]              write_tags [MAX_WRITE_REQUESTS];
  logic [7:0]                       write_lengths [MAX_WRITE_REQUESTS];
  logic [11:0]                      write_heights [MAX_WRITE_REQUESTS];
  logic [WSEQ_BITS:0]               write_end_seqs [MAX_WRITE_REQUESTS];
  request_pointer_t                 write_head;
  request_pointer_t                 write_data_pointer;
  request_pointer_t                 write_tail;
  request_pointer_t                 write_pending;
  request_pointer_t                 write_pending_next;
  request_pointer_t                 write_total;
  request_pointer_t                 write_total_next;
  request_pointer_t                 write_data_pointer_next;
  request_pointer_t                 write_tail_next;

  // write data intake
  logic [REQUEST_INDEX_BITS-1:0]    data_index;
  logic                             data_beat;
  logic [7:0]                       data_column;
  logic [11:0]                      data_line;
  logic                             column_end;
  logic                             line_end;
  logic                             request_data_done;
  logic                             wr_accept;
  logic                             wr_ready_q;
  logic                             wr_ready_next;
  logic                             data_beat_next;
  logic [WSEQ_BITS:0]               seq_count;
  logic [WSEQ_BITS:0]               seq_count_next;
  logic [WSEQ_BITS:0]               seq_in_flight_next;
  logic                             seq_room_next;

  // beat buffer
  logic [DATA_BITS-1:0]             buffer_data [2];
  logic [STRB_BITS-1:0]             buffer_strb [2];
  logic [1:0]                       buffer_number;
  logic                             buffer_head;
  logic                             buffer_tail;
  logic [1:0]                       buffer_count;
  logic [1:0]                       buffer_count_next;
  logic                             buffer_push;
  logic                             buffer_pop;

  // write retire pointer
  logic [WSEQ_BITS:0]               write_retire_gray_synced;
  logic [WSEQ_BITS:0]               write_retire_binary;
  logic [WSEQ_BITS:0]               write_retire;

  // write responses
  logic [REQUEST_INDEX_BITS-1:0]    head_index;
  logic [MAX_WRITE_REQUESTS-1:0]    write_issued;
  logic [MAX_WRITE_REQUESTS-1:0]    write_issued_now;
  logic [MAX_WRITE_REQUESTS-1:0]    write_data_done;
  logic                             head_waits_issue;
  logic                             head_data_done;
  logic                             wresp_free;
  logic                             wresp_load;
  logic                             wresp_hold;
  logic                             wresp_valid_q;
  logic                             wresp_valid_next;
  logic [TAG_BITS-1:0]              wresp_tag_q;
  logic                             wresp_error_q;

  // read return
  logic [ROB_SLOTS-1:0]             end_mask;
  logic                             rd_free;
  logic                             rd_hold;
  logic                             normal_last;
  logic                             error_load;
  logic                             rd_valid_q;
  logic                             rd_valid_next;
  logic                             rd_last_next;
  logic [DATA_BITS-1:0]             rd_data_q;
  logic [TAG_BITS-1:0]              rd_tag_q;
  logic                             rd_last_q;
  logic                             rd_error_q;

  // slice clock gate
  assign slice_enable = !rst_n || !open || !mclk_run || cmd_valid || wr_valid || intake_valid
                        || (read_total != '0) || (write_total != '0) || (buffer_count != 2'd0);

  msch_clock_gate u_slice_gate (
    .clk(clk),
    .enable(slice_enable),
    .test_enable(scan_en),
    .gclk(slice_clk)
  );

  // run state
  assign ready_to_open = config_valid && mclk_run && mclk_drained
                         && (read_total == '0) && (write_total == '0);
  assign open_next = open ? mclk_run : ready_to_open;
  assign port_clear = !open;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= open_next;
    end
  end

  // command intake
  assign cmd_ready = cmd_ready_q && mclk_run && output_rst_n;
  assign cmd_accept = cmd_valid && cmd_ready;
  assign accept_read = cmd_accept && !cmd_write;
  assign accept_write = cmd_accept && cmd_write;

  assign intake_valid_next = open_next && ((intake_valid && !request_ready) || cmd_accept);
  assign request_valid = intake_valid && open;
  assign request = intake;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_valid_next;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (cmd_accept) begin
      intake.write <= cmd_write;
      intake.qos <= cmd_qos;
      intake.base <= cmd_addr[33:6];
      intake.length <= cmd_length;
      intake.height <= cmd_height;
      intake.pitch <= cmd_stride[23:6];
    end
  end

  assign cmd_ready_next = open_next && !intake_valid_next
                          && (read_total_next < request_pointer_t'(MAX_READ_REQUESTS))
                          && (write_total_next < request_pointer_t'(MAX_WRITE_REQUESTS));

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= cmd_ready_next;
    end
  end

  // read request tracking
  assign read_pending = read_tail - read_head;
  assign read_total = read_pending + request_pointer_t'(rd_valid_q && rd_last_q);
  assign read_pending_next = read_pending + request_pointer_t'(accept_read) - request_pointer_t'(read_pop);
  assign read_total_next = read_pending_next + request_pointer_t'(rd_valid_next && rd_last_next);

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (accept_read) begin
        read_tail <= read_tail + 1'b1;
      end
      if (read_pop) begin
        read_head <= read_head + 1'b1;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (accept_read) begin
      read_tags[read_tail[REQUEST_INDEX_BITS-1:0]] <= cmd_tag;
    end
  end

  // write request tracking
  assign write_pending = write_tail - write_head;
  assign write_total = write_pending + request_pointer_t'(wresp_valid_q);
  assign write_pending_next = write_pending + request_pointer_t'(accept_write) - request_pointer_t'(wresp_load);
  assign write_total_next = write_pending_next + request_pointer_t'(wresp_valid_next);
  assign write_tail_next = write_tail + request_pointer_t'(accept_write);
  assign write_data_pointer_next = write_data_pointer + request_pointer_t'(wr_accept && request_data_done);

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_data_pointer <= '0;
      write_tail <= '0;
    end else begin
      write_tail <= write_tail_next;
      write_data_pointer <= write_data_pointer_next;
      if (wresp_load) begin
        write_head <= write_head + 1'b1;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (accept_write) begin
      write_tags[write_tail[REQUEST_INDEX_BITS-1:0]] <= cmd_tag;
      write_lengths[write_tail[REQUEST_INDEX_BITS-1:0]] <= cmd_length;
      write_heights[write_tail[REQUEST_INDEX_BITS-1:0]] <= cmd_height;
    end
  end

  // sequence number of the last burst of each request
  always_ff @(posedge slice_clk) begin
    if (wr_accept && open && !data_beat && column_end && line_end) begin
      write_end_seqs[data_index] <= seq_count;
    end
  end

  // write data intake, counted per request so that beats can be discarded
  assign data_index = write_data_pointer[REQUEST_INDEX_BITS-1:0];
  assign column_end = (data_column == write_lengths[data_index]);
  assign line_end = (data_line == write_heights[data_index]);
  assign request_data_done = data_beat && column_end && line_end;
  assign wr_accept = wr_valid && wr_ready;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      data_beat <= 1'b0;
      data_column <= 8'd0;
      data_line <= 12'd0;
    end else if (wr_accept) begin
      data_beat <= !data_beat;
      if (data_beat) begin
        if (!column_end) begin
          data_column <= data_column + 8'd1;
        end else begin
          data_column <= 8'd0;
          data_line <= line_end ? 12'd0 : data_line + 12'd1;
        end
      end
    end
  end

  // write sequence numbers, at most 32 between data and WR issue
  assign seq_count_next = seq_count + (WSEQ_BITS + 1)'(wr_accept && open && !data_beat);
  assign seq_in_flight_next = seq_count_next - write_retire;
  assign seq_room_next = !seq_in_flight_next[WSEQ_BITS];

  always_ff @(posedge slice_clk) begin
    if (!rst_n || !open) begin
      seq_count <= '0;
    end else begin
      seq_count <= seq_count_next;
    end
  end

  msch_sync #(
    .WIDTH(WSEQ_BITS + 1)
  ) u_write_retire_sync (
    .clk(clk),
    .d(write_retire_gray),
    .q(write_retire_gray_synced)
  );

  always_comb begin
    write_retire_binary[WSEQ_BITS] = write_retire_gray_synced[WSEQ_BITS];
    for (int i = WSEQ_BITS - 1; i >= 0; i--) begin
      write_retire_binary[i] = write_retire_binary[i+1] ^ write_retire_gray_synced[i];
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      write_retire <= '0;
    end else begin
      write_retire <= write_retire_binary;
    end
  end

  // write-data ready, from next-state values
  assign data_beat_next = wr_accept ? !data_beat : data_beat;
  assign wr_ready_next = (write_data_pointer_next != write_tail_next)
                         && (!open_next || ((buffer_count_next != 2'd2) && (data_beat_next || seq_room_next)));

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= wr_ready_next;
    end
  end

  // beat buffer toward the write buffer
  assign buffer_push = wr_accept && open;
  assign buffer_pop = beat_valid && beat_grant;
  assign buffer_count_next = open_next ? buffer_count + 2'(buffer_push) - 2'(buffer_pop) : 2'd0;
  assign beat_valid = open && (buffer_count != 2'd0);
  assign beat_number = buffer_number[buffer_head];
  assign beat_data = buffer_data[buffer_head];
  assign beat_strb = buffer_strb[buffer_head];

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (!open_next) begin
        buffer_head <= 1'b0;
        buffer_tail <= 1'b0;
      end else begin
        if (buffer_push) begin
          buffer_tail <= !buffer_tail;
        end
        if (buffer_pop) begin
          buffer_head <= !buffer_head;
        end
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail] <= wr_data;
      buffer_strb[buffer_tail] <= wr_strb;
      buffer_number[buffer_tail] <= data_beat;
    end
  end

  // Last WR of each request issued. The retire pointer can run far past a request whose response is held, so
  // each data-complete request is marked once the pointer has passed its last burst.
  always_comb begin
    for (int index = 0; index < MAX_WRITE_REQUESTS; index++) begin
      logic [REQUEST_INDEX_BITS-1:0] offset;
      logic [WSEQ_BITS:0] distance;
      offset = REQUEST_INDEX_BITS'(index) - write_head[REQUEST_INDEX_BITS-1:0];
      write_data_done[index] = request_pointer_t'(offset) < request_pointer_t'(write_data_pointer - write_head);
      distance = write_end_seqs[index] + 1'b1 - write_retire;
      write_issued_now[index] = (distance == '0) || (distance > (WSEQ_BITS + 1)'(WSEQ_SLOTS));
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n || !open) begin
      write_issued <= '0;
    end else begin
      for (int index = 0; index < MAX_WRITE_REQUESTS; index++) begin
        if (accept_write && write_tail[REQUEST_INDEX_BITS-1:0] == REQUEST_INDEX_BITS'(index)) begin
          write_issued[index] <= 1'b0;
        end else if (write_data_done[index] && write_issued_now[index]) begin
          write_issued[index] <= 1'b1;
        end
      end
    end
  end

  // write responses, in request order
  assign head_index = write_head[REQUEST_INDEX_BITS-1:0];
  assign head_data_done = (write_head != write_data_pointer);
  assign head_waits_issue = !write_issued[head_index] && !write_issued_now[head_index];
  assign wresp_free = !wresp_valid_q || wresp_ready;
  assign wresp_load = wresp_free && head_data_done && (!open || !head_waits_issue);
  assign wresp_hold = wresp_valid_q && !wresp_ready && rst_n;
  assign wresp_valid_next = wresp_load || wresp_hold;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      wresp_valid_q <= 1'b0;
    end else begin
      wresp_valid_q <= wresp_valid_next;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (wresp_load) begin
      wresp_tag_q <= write_tags[head_index];
      wresp_error_q <= !open;
    end else if (!wresp_hold) begin
      wresp_tag_q <= '0;
      wresp_error_q <= 1'b0;
    end
  end

  // read return
  always_ff @(posedge slice_clk) begin
    if (read_alloc_valid) begin
      end_mask[read_alloc_slot] <= read_alloc_last;
    end
  end

  assign rd_free = !rd_valid_q || rd_ready;
  assign rd_hold = rd_valid_q && !rd_ready && rst_n;
  assign rob_take = open && rob_valid && rd_free;
  assign normal_last = rob_beat && end_mask[rob_slot];
  assign error_load = !open && (read_pending != '0) && rd_free && rst_n;
  assign read_pop = (rob_take && normal_last) || error_load;
  assign rd_valid_next = rob_take || error_load || rd_hold;
  assign rd_last_next = rob_take ? normal_last : (error_load || (rd_hold && rd_last_q));

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid_next;
    end
  end

  // Payload registers load zero whenever their valid is low, so that an idle
  // output never toggles.
  always_ff @(posedge slice_clk) begin
    if (rob_take) begin
      rd_data_q <= rob_data;
    end else if (!rd_hold) begin
      rd_data_q <= '0;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (rob_take || error_load) begin
      rd_tag_q <= read_tags[read_head[REQUEST_INDEX_BITS-1:0]];
      rd_error_q <= error_load;
    end else if (!rd_hold) begin
      rd_tag_q <= '0;
      rd_error_q <= 1'b0;
    end
  end

  always_ff @(posedge slice_clk) begin
    rd_last_q <= rd_last_next;
  end

  // Valid, ready, last and error close at once when the reset asserts. Data and
  // tags are not gated, so they are undefined for a few edges around a reset.
  assign wr_ready = wr_ready_q && output_rst_n;
  assign wresp_valid = wresp_valid_q && output_rst_n;
  assign wresp_tag = wresp_tag_q;
  assign wresp_error = wresp_error_q && output_rst_n;
  assign rd_valid = rd_valid_q && output_rst_n;
  assign rd_data = rd_data_q;
  assign rd_tag = rd_tag_q;
  assign rd_last = rd_last_q && output_rst_n;
  assign rd_error = rd_error_q && output_rst_n;

endmodule
