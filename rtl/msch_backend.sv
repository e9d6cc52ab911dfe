// Back end: drives the back-end command port from the picker's issue register,
// sends the write data of every WR t_wdata cycles after it, and steers read
// data into the reorder buffer of the port named by its id. It also keeps the
// write-done masks and write retire pointers of the ports, and drains and
// clears the mclk side while the fclk side is in reset.
module msch_backend
  import msch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 output_rst_n,
  input  logic                                 scan_en,
  input  mclk_config_t                         mclk_config,
  input  logic                                 mclk_run,
  input  logic                                 fclk_up,
  output logic                                 mclk_drained,
  output logic                                 flush,

  // issue register
  input  issue_t                               issue,

  // back-end port
  output logic                                 be_cmd_valid,
  output logic [2:0]                           be_cmd_op,
  output logic [BANK_BITS-1:0]                 be_cmd_bank,
  output logic [ROW_BITS-1:0]                  be_cmd_row,
  output logic [COL_BITS-1:0]                  be_cmd_col,
  output logic [ID_BITS-1:0]                   be_cmd_id,
  output logic                                 be_wr_valid,
  output logic [DATA_BITS-1:0]                 be_wr_data,
  output logic [STRB_BITS-1:0]                 be_wr_strb,
  input  logic                                 be_rd_valid,
  input  logic [DATA_BITS-1:0]                 be_rd_data,
  input  logic [ID_BITS-1:0]                   be_rd_id,

  // write buffer read side
  output logic                                 wb_read_busy,
  output logic                                 wb_read_enable,
  output logic [WB_ROW_BITS-1:0]               wb_read_row,
  input  logic [DATA_BITS-1:0]                 wb_read_data,
  input  logic [STRB_BITS-1:0]                 wb_read_strb,

  // reorder buffers
  output logic [NUM_PORTS-1:0]                 rob_write_valid,
  output logic [ROB_SLOT_BITS-1:0]             rob_write_slot,
  output logic                                 rob_write_beat,
  output logic [DATA_BITS-1:0]                 rob_write_data,

  // write retire pointers, Gray code
  output logic [NUM_PORTS-1:0][WSEQ_BITS:0]    write_retire_gray
);

  // WRs are at least two cycles apart and t_wdata is at most 31, so at most 15 wait for their data.
  localparam int PENDING_DEPTH = 16;
  localparam int PENDING_INDEX_BITS = $clog2(PENDING_DEPTH);
  localparam int READ_BEAT_BITS = 9;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_FLUSH
  } drain_state_t;

  logic                             gated_clk;
  logic                             clock_enable;

  // issued commands
  logic                             issue_read;
  logic                             issue_write;
  logic                             uses_bank;
  logic                             uses_row;
  logic                             uses_column;

  // write data timing
  logic [7:0]                       write_delay;
  logic [7:0]                       cycle_count;
  logic [WB_SLOT_BITS-1:0]          pending_slot [PENDING_DEPTH];
  logic [1:0]                       pending_port [PENDING_DEPTH];
  logic [WSEQ_BITS-1:0]             pending_seq [PENDING_DEPTH];
  logic [7:0]                       pending_due [PENDING_DEPTH];
  logic [PENDING_INDEX_BITS:0]      pending_head;
  logic [PENDING_INDEX_BITS:0]      pending_tail;
  logic                             pending_empty;
  logic                             head_due;
  logic                             second_pending;
  logic [WB_SLOT_BITS-1:0]          second_slot;
  logic [1:0]                       second_port;
  logic [WSEQ_BITS-1:0]             second_seq;
  logic [1:0]                       sent_valid;
  logic [1:0]                       sent_port [2];
  logic [WSEQ_BITS-1:0]             sent_seq [2];
  logic                             read_enable_q;
  logic [WB_ROW_BITS-1:0]           read_row_q;
  logic                             be_wr_valid_q;
  logic [DATA_BITS-1:0]             be_wr_data_q;
  logic [STRB_BITS-1:0]             be_wr_strb_q;

  // read data
  logic                             be_rd_valid_q;
  logic [DATA_BITS-1:0]             be_rd_data_q;
  logic [ID_BITS-1:0]               be_rd_id_q;
  logic                             be_rd_second;
  logic                             read_accept;
  logic [READ_BEAT_BITS-1:0]        read_beats;

  // write retire
  logic [NUM_PORTS-1:0][WSEQ_SLOTS-1:0]  write_done;
  logic [NUM_PORTS-1:0][WSEQ_BITS:0]     write_retire;
  logic [NUM_PORTS-1:0][WSEQ_BITS:0]     write_retire_gray_next;
  logic [NUM_PORTS-1:0]                  retire_step;
  logic [2:0]                            settle_count;
  logic                                  publish;

  // drain after an fclk reset
  drain_state_t                     drain_state;
  drain_state_t                     drain_state_next;
  logic [2:0]                       flush_count;
  logic                             quiet;

  // clock gate
  assign clock_enable = !rst_n || !mclk_run || !fclk_up || (drain_state != DRAIN_IDLE)
                        || issue_read || issue_write || be_rd_valid || be_rd_valid_q
                        || !pending_empty || second_pending || read_enable_q || be_wr_valid_q
                        || (sent_valid != '0) || (write_done != '0)
                        || (write_retire_gray != write_retire_gray_next)
                        || (mclk_config.t_wdata != write_delay);

  msch_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // command port, straight from the issue register
  assign issue_read = issue.valid && (issue.op == OP_RD);
  assign issue_write = issue.valid && (issue.op == OP_WR);
  assign uses_bank = (issue.op == OP_ACT) || (issue.op == OP_RD) || (issue.op == OP_WR)
                     || (issue.op == OP_PRE) || (issue.op == OP_REFPB);
  assign uses_row = (issue.op == OP_ACT);
  assign uses_column = (issue.op == OP_RD) || (issue.op == OP_WR);

  // Valid and opcode close at once when the reset asserts. The other fields
  // follow the issue register, which clears at the first edge in reset.
  assign be_cmd_valid = issue.valid && output_rst_n;
  assign be_cmd_op = (issue.valid && output_rst_n) ? issue.op : OP_NONE;
  assign be_cmd_bank = (issue.valid && uses_bank) ? issue.bank : '0;
  assign be_cmd_row = (issue.valid && uses_row) ? issue.row : '0;
  assign be_cmd_col = (issue.valid && uses_column) ? issue.col : '0;

  always_comb begin
    be_cmd_id = '0;
    if (issue.valid && (issue.op == OP_RD)) begin
      be_cmd_id = {issue.port, issue.slot[ROB_SLOT_BITS-1:0]};
    end else if (issue.valid && (issue.op == OP_WR)) begin
      be_cmd_id = {issue.port, issue.seq};
    end
  end

  // A new t_wdata comes into force only while no WR waits for its data. Every
  // waiting WR then has the same delay, so the due cycles keep queue order and
  // lie at least two cycles apart, and the exact compare cannot pass one by.
  // The bank tracker holds WRs back after a change until the queue has drained.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || (pending_empty && !issue_write)) begin
      write_delay <= mclk_config.t_wdata;
    end
  end

  // WR queue, head due two cycles before its first data beat
  assign pending_empty = (pending_head == pending_tail);
  assign head_due = !pending_empty && !second_pending
                    && (pending_due[pending_head[PENDING_INDEX_BITS-1:0]] == cycle_count);

  always_ff @(posedge gated_clk) begin
    if (rst_n && !pending_empty) begin
      assert (8'(pending_due[pending_head[PENDING_INDEX_BITS-1:0]] - cycle_count) < 8'd32);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
    end else begin
      if (issue_write) begin
        pending_tail <= pending_tail + 1'b1;
      end
      if (head_due) begin
        pending_head <= pending_head + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_write) begin
      pending_slot[pending_tail[PENDING_INDEX_BITS-1:0]] <= issue.slot;
      pending_port[pending_tail[PENDING_INDEX_BITS-1:0]] <= issue.port;
      pending_seq[pending_tail[PENDING_INDEX_BITS-1:0]] <= issue.seq;
      pending_due[pending_tail[PENDING_INDEX_BITS-1:0]] <= cycle_count + write_delay - 8'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      second_pending <= head_due;
      read_enable_q <= head_due || second_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_due) begin
      second_slot <= pending_slot[pending_head[PENDING_INDEX_BITS-1:0]];
      second_port <= pending_port[pending_head[PENDING_INDEX_BITS-1:0]];
      second_seq <= pending_seq[pending_head[PENDING_INDEX_BITS-1:0]];
      read_row_q <= {pending_slot[pending_head[PENDING_INDEX_BITS-1:0]], 1'b0};
    end else if (second_pending) begin
      read_row_q <= {second_slot, 1'b1};
    end
  end

  assign wb_read_enable = read_enable_q;
  assign wb_read_row = read_row_q;
  assign wb_read_busy = !pending_empty || second_pending || read_enable_q;

  // write data output register, loaded from the macros
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      be_wr_valid_q <= 1'b0;
    end else begin
      be_wr_valid_q <= read_enable_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    be_wr_data_q <= wb_read_data & {DATA_BITS{read_enable_q}};
    be_wr_strb_q <= wb_read_strb & {STRB_BITS{read_enable_q}};
  end

  assign be_wr_valid = be_wr_valid_q && output_rst_n;
  assign be_wr_data = be_wr_data_q;
  assign be_wr_strb = be_wr_strb_q;

  // read data input register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      be_rd_valid_q <= 1'b0;
      be_rd_second <= 1'b0;
    end else begin
      be_rd_valid_q <= be_rd_valid;
      be_rd_second <= be_rd_valid && be_rd_valid_q && !be_rd_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (be_rd_valid) begin
      be_rd_data_q <= be_rd_data;
      be_rd_id_q <= be_rd_id;
    end
  end

  // Read data is dropped while the mclk side recovers from its reset and
  // while the fclk side is down, because no reorder slot is waiting for it.
  assign read_accept = be_rd_valid_q && mclk_run && fclk_up && (drain_state == DRAIN_IDLE);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_rob_write
    assign rob_write_valid[port] = read_accept && (be_rd_id_q[ID_BITS-1:ROB_SLOT_BITS] == 2'(port));
  end

  assign rob_write_slot = be_rd_id_q[ROB_SLOT_BITS-1:0];
  assign rob_write_beat = be_rd_second;
  assign rob_write_data = be_rd_data_q;

  // read beats still to come
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_beats <= '0;
    end else if (mclk_run) begin
      read_beats <= read_beats + (issue_read ? READ_BEAT_BITS'(2) : '0)
                    - READ_BEAT_BITS'(be_rd_valid_q && (read_beats != '0));
    end
  end

  // A WR counts as done once its second beat is on be_wr, so that a write whose response has left cannot lose
  // its data to an mclk reset.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= {sent_valid[0], second_pending};
    end
  end

  always_ff @(posedge gated_clk) begin
    sent_port[0] <= second_port;
    sent_seq[0] <= second_seq;
    sent_port[1] <= sent_port[0];
    sent_seq[1] <= sent_seq[0];
  end

  // write-done masks and retire pointers, one step per cycle
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_write_retire
    assign retire_step[port] = write_done[port][write_retire[port][WSEQ_BITS-1:0]];
    assign write_retire_gray_next[port] = write_retire[port] ^ (write_retire[port] >> 1);

    always_ff @(posedge gated_clk) begin
      if (!rst_n || flush) begin
        write_done[port] <= '0;
        write_retire[port] <= '0;
      end else begin
        if (sent_valid[1] && (sent_port[1] == 2'(port))) begin
          write_done[port][sent_seq[1]] <= 1'b1;
        end
        if (retire_step[port]) begin
          write_done[port][write_retire[port][WSEQ_BITS-1:0]] <= 1'b0;
          write_retire[port] <= write_retire[port] + 1'b1;
        end
      end
    end
  end

  // The Gray registers have no reset and hold their value through an mclk
  // reset for the same reason as in the reorder buffers.
  assign publish = mclk_run || (settle_count == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || mclk_run) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (publish) begin
      write_retire_gray <= write_retire_gray_next;
    end
  end

  // drain and clear while the fclk side is in reset
  assign quiet = (read_beats == '0) && pending_empty && !second_pending && !read_enable_q
                 && !issue_read && !issue_write;

  always_comb begin
    drain_state_next = drain_state;
    case (drain_state)
      DRAIN_IDLE: begin
        if (!fclk_up) begin
          drain_state_next = DRAIN_WAIT;
        end
      end
      DRAIN_WAIT: begin
        if (quiet) begin
          drain_state_next = DRAIN_FLUSH;
        end
      end
      DRAIN_FLUSH: begin
        if ((flush_count == 3'd7) && fclk_up) begin
          drain_state_next = DRAIN_IDLE;
        end
      end
      default: begin
        drain_state_next = DRAIN_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      mclk_drained <= 1'b0;
    end else begin
      drain_state <= drain_state_next;
      mclk_drained <= (drain_state_next == DRAIN_IDLE);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_state != DRAIN_FLUSH) begin
      flush_count <= 3'd0;
    end else if (flush_count != 3'd7) begin
      flush_count <= flush_count + 3'd1;
    end
  end

  assign flush = (drain_state == DRAIN_FLUSH);

endmodule
