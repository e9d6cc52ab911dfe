// Ootype-MSCH top: four initiator ports, scheduler, write and reorder buffers, back end, registers
module msch
  import msch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  // clocks and resets
  input  logic          mclk,
  input  logic          fclk,
  input  logic          rclk,
  input  logic          tclk,
  input  logic          mclk_rst_n,
  input  logic          fclk_rst_n,
  input  logic          rclk_rst_n,

  // dec port
  input  logic          dec_cmd_valid,
  output logic          dec_cmd_ready,
  input  logic          dec_cmd_write,
  input  logic [35:0]   dec_cmd_addr,
  input  logic [7:0]    dec_cmd_length,
  input  logic [11:0]   dec_cmd_height,
  input  logic [23:0]   dec_cmd_stride,
  input  logic [1:0]    dec_cmd_qos,
  input  logic [5:0]    dec_cmd_tag,
  input  logic          dec_wr_valid,
  output logic          dec_wr_ready,
  input  logic [255:0]  dec_wr_data,
  input  logic [31:0]   dec_wr_strb,
  output logic          dec_wresp_valid,
  input  logic          dec_wresp_ready,
  output logic [5:0]    dec_wresp_tag,
  output logic          dec_wresp_error,
  output logic          dec_rd_valid,
  input  logic          dec_rd_ready,
  output logic [255:0]  dec_rd_data,
  output logic [5:0]    dec_rd_tag,
  output logic          dec_rd_last,
  output logic          dec_rd_error,

  // dsp port
  input  logic          dsp_cmd_valid,
  output logic          dsp_cmd_ready,
  input  logic          dsp_cmd_write,
  input  logic [35:0]   dsp_cmd_addr,
  input  logic [7:0]    dsp_cmd_length,
  input  logic [11:0]   dsp_cmd_height,
  input  logic [23:0]   dsp_cmd_stride,
  input  logic [1:0]    dsp_cmd_qos,
  input  logic [5:0]    dsp_cmd_tag,
  input  logic          dsp_wr_valid,
  output logic          dsp_wr_ready,
  input  logic [255:0]  dsp_wr_data,
  input  logic [31:0]   dsp_wr_strb,
  output logic          dsp_wresp_valid,
  input  logic          dsp_wresp_ready,
  output logic [5:0]    dsp_wresp_tag,
  output logic          dsp_wresp_error,
  output logic          dsp_rd_valid,
  input  logic          dsp_rd_ready,
  output logic [255:0]  dsp_rd_data,
  output logic [5:0]    dsp_rd_tag,
  output logic          dsp_rd_last,
  output logic          dsp_rd_error,

  // gpu port
  input  logic          gpu_cmd_valid,
  output logic          gpu_cmd_ready,
  input  logic          gpu_cmd_write,
  input  logic [35:0]   gpu_cmd_addr,
  input  logic [7:0]    gpu_cmd_length,
  input  logic [11:0]   gpu_cmd_height,
  input  logic [23:0]   gpu_cmd_stride,
  input  logic [1:0]    gpu_cmd_qos,
  input  logic [5:0]    gpu_cmd_tag,
  input  logic          gpu_wr_valid,
  output logic          gpu_wr_ready,
  input  logic [255:0]  gpu_wr_data,
  input  logic [31:0]   gpu_wr_strb,
  output logic          gpu_wresp_valid,
  input  logic          gpu_wresp_ready,
  output logic [5:0]    gpu_wresp_tag,
  output logic          gpu_wresp_error,
  output logic          gpu_rd_valid,
  input  logic          gpu_rd_ready,
  output logic [255:0]  gpu_rd_data,
  output logic [5:0]    gpu_rd_tag,
  output logic          gpu_rd_last,
  output logic          gpu_rd_error,

  // cpu port
  input  logic          cpu_cmd_valid,
  output logic          cpu_cmd_ready,
  input  logic          cpu_cmd_write,
  input  logic [35:0]   cpu_cmd_addr,
  input  logic [7:0]    cpu_cmd_length,
  input  logic [11:0]   cpu_cmd_height,
  input  logic [23:0]   cpu_cmd_stride,
  input  logic [1:0]    cpu_cmd_qos,
  input  logic [5:0]    cpu_cmd_tag,
  input  logic          cpu_wr_valid,
  output logic          cpu_wr_ready,
  input  logic [255:0]  cpu_wr_data,
  input  logic [31:0]   cpu_wr_strb,
  output logic          cpu_wresp_valid,
  input  logic          cpu_wresp_ready,
  output logic [5:0]    cpu_wresp_tag,
  output logic          cpu_wresp_error,
  output logic          cpu_rd_valid,
  input  logic          cpu_rd_ready,
  output logic [255:0]  cpu_rd_data,
  output logic [5:0]    cpu_rd_tag,
  output logic          cpu_rd_last,
  output logic          cpu_rd_error,

  // back-end port
  output logic          be_cmd_valid,
  output logic [2:0]    be_cmd_op,
  output logic [3:0]    be_cmd_bank,
  output logic [17:0]   be_cmd_row,
  output logic [5:0]    be_cmd_col,
  output logic [6:0]    be_cmd_id,
  output logic          be_wr_valid,
  output logic [255:0]  be_wr_data,
  output logic [31:0]   be_wr_strb,
  input  logic          be_rd_valid,
  input  logic [255:0]  be_rd_data,
  input  logic [6:0]    be_rd_id,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // clock muxes: tclk drives every tree in test mode
  logic mclk_int;
  logic fclk_int;
  logic rclk_int;

  msch_clock_mux u_mclk_mux (
    .clk_func(mclk),
    .clk_test(tclk),
    .select(test_mode),
    .clk_out(mclk_int)
  );

  msch_clock_mux u_fclk_mux (
    .clk_func(fclk),
    .clk_test(tclk),
    .select(test_mode),
    .clk_out(fclk_int)
  );

  msch_clock_mux u_rclk_mux (
    .clk_func(rclk),
    .clk_test(tclk),
    .select(test_mode),
    .clk_out(rclk_int)
  );

  // reset synchronizers
  logic mclk_rst_n_sync;
  logic fclk_rst_n_sync;
  logic rclk_rst_n_sync;

  msch_reset_sync u_mclk_reset_sync (
    .clk(mclk_int),
    .arst_n(mclk_rst_n),
    .rst_n(mclk_rst_n_sync)
  );

  msch_reset_sync u_fclk_reset_sync (
    .clk(fclk_int),
    .arst_n(fclk_rst_n),
    .rst_n(fclk_rst_n_sync)
  );

  msch_reset_sync u_rclk_reset_sync (
    .clk(rclk_int),
    .arst_n(rclk_rst_n),
    .rst_n(rclk_rst_n_sync)
  );

  // Valid and ready outputs close on synchronizers of their own, because the
  // domain resets above reach thousands of flops and gating the ports with them
  // missed the output budgets. One of these may release an edge later than its
  // domain's, which is harmless because no output register can rise before it
  // has seen an edge out of reset.
  logic [NUM_PORTS-1:0] port_output_rst_n;
  logic backend_output_rst_n;
  logic regs_output_rst_n;

  msch_reset_sync u_dec_reset_sync (
    .clk(fclk_int),
    .arst_n(fclk_rst_n),
    .rst_n(port_output_rst_n[0])
  );

  msch_reset_sync u_dsp_reset_sync (
    .clk(fclk_int),
    .arst_n(fclk_rst_n),
    .rst_n(port_output_rst_n[1])
  );

  msch_reset_sync u_gpu_reset_sync (
    .clk(fclk_int),
    .arst_n(fclk_rst_n),
    .rst_n(port_output_rst_n[2])
  );

  msch_reset_sync u_cpu_reset_sync (
    .clk(fclk_int),
    .arst_n(fclk_rst_n),
    .rst_n(port_output_rst_n[3])
  );

  msch_reset_sync u_be_reset_sync (
    .clk(mclk_int),
    .arst_n(mclk_rst_n),
    .rst_n(backend_output_rst_n)
  );

  msch_reset_sync u_reg_reset_sync (
    .clk(rclk_int),
    .arst_n(rclk_rst_n),
    .rst_n(regs_output_rst_n)
  );

  // registers and their copies
  mclk_config_t mclk_config;
  fclk_config_t fclk_config;
  logic mclk_cfg_valid;
  logic fclk_cfg_valid;

  msch_regs u_regs (
    .rclk(rclk_int),
    .rclk_rst_n(rclk_rst_n_sync),
    .output_rst_n(regs_output_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .mclk(mclk_int),
    .mclk_rst_n(mclk_rst_n_sync),
    .mclk_config(mclk_config),
    .mclk_cfg_valid(mclk_cfg_valid),
    .fclk(fclk_int),
    .fclk_rst_n(fclk_rst_n_sync),
    .fclk_config(fclk_config),
    .fclk_cfg_valid(fclk_cfg_valid),
    .scan_en(scan_en)
  );

  // run state between the data domains
  logic mclk_run;
  logic mclk_drained;
  logic mclk_flush;
  logic mclk_run_fclk;
  logic mclk_drained_fclk;
  logic mclk_drained_port;
  logic fclk_rst_n_mclk;
  logic fclk_released_mclk;
  logic fclk_released_echo;
  logic fclk_up_mclk;
  logic queue_accept;
  logic pick_enable;

  // The synchronized reset takes the run state down at once, even while mclk is
  // stopped, so the ports close within a few fclk cycles of an mclk reset.
  logic mclk_running;

  assign mclk_running = mclk_run && mclk_rst_n_sync;

  msch_sync u_mclk_run_sync (
    .clk(fclk_int),
    .d(mclk_running),
    .q(mclk_run_fclk)
  );

  msch_sync u_mclk_drained_sync (
    .clk(fclk_int),
    .d(mclk_drained),
    .q(mclk_drained_fclk)
  );

  // fclk reset request toward the mclk side
  // Every fclk reset clears fclk_released and keeps it low until mclk echoes
  // it, so a reset of any width reaches the drain. A low echo counts only after
  // a high one since the reset, because an echo left from an earlier request
  // may be about to rise. If the first echo seen is low, the request is lifted
  // until the echo rises and is then made again. The ports open once the echo
  // has risen after the release and the mclk side reports drained.
  typedef enum logic [2:0] {
    DOWN_HOLD,
    DOWN_RETRY,
    DOWN_ARMED,
    DOWN_RELEASE,
    DOWN_DONE
  } down_state_t;

  down_state_t down_state;
  down_state_t down_state_next;
  logic fclk_released;

  always_comb begin
    down_state_next = down_state;
    case (down_state)
      DOWN_HOLD: begin
        if (fclk_released_echo) begin
          down_state_next = DOWN_ARMED;
        end else begin
          down_state_next = DOWN_RETRY;
        end
      end
      DOWN_RETRY: begin
        if (fclk_released_echo) begin
          down_state_next = DOWN_ARMED;
        end
      end
      DOWN_ARMED: begin
        if (!fclk_released_echo) begin
          down_state_next = DOWN_RELEASE;
        end
      end
      DOWN_RELEASE: begin
        if (fclk_released_echo) begin
          down_state_next = DOWN_DONE;
        end
      end
      DOWN_DONE: begin
      end
      default: begin
        down_state_next = DOWN_HOLD;
      end
    endcase
  end

  always_ff @(posedge fclk_int) begin
    if (!fclk_rst_n_sync) begin
      down_state <= DOWN_HOLD;
      fclk_released <= 1'b0;
    end else begin
      down_state <= down_state_next;
      fclk_released <= (down_state_next == DOWN_RETRY) || (down_state_next == DOWN_RELEASE)
                       || (down_state_next == DOWN_DONE);
    end
  end

  // The synchronized reset itself stops the picker a cycle or two sooner than
  // fclk_released can, but a short one may fall between two mclk edges.
  msch_sync #(
    .WIDTH(2)
  ) u_fclk_up_sync (
    .clk(mclk_int),
    .d({fclk_released, fclk_rst_n_sync}),
    .q({fclk_released_mclk, fclk_rst_n_mclk})
  );

  msch_sync u_fclk_echo_sync (
    .clk(fclk_int),
    .d(fclk_released_mclk),
    .q(fclk_released_echo)
  );

  assign fclk_up_mclk = fclk_rst_n_mclk && fclk_released_mclk;
  assign mclk_drained_port = mclk_drained_fclk && (down_state == DOWN_DONE);

  // Queues take bursts only while both sides agree on the FIFO pointers, which
  // they do again once a reset of either side has been drained.
  assign pick_enable = fclk_up_mclk && mclk_drained;
  assign queue_accept = mclk_run && mclk_drained && fclk_up_mclk;

  // queues stopped, as seen in fclk
  logic queue_stopped_fclk;

  assign queue_stopped_fclk = !mclk_run_fclk || !mclk_drained_fclk;

  // scheduler
  logic [NUM_PORTS-1:0] queue_in_valid;
  logic [NUM_PORTS-1:0] queue_in_ready;
  burst_t [NUM_PORTS-1:0] queue_in_burst;
  logic [NUM_PORTS-1:0] queue_empty;
  candidate_t [NUM_PORTS-1:0] candidates;
  logic [NUM_PORTS-1:0] grants;
  queue_status_t [NUM_PORTS-1:0] queue_status;
  hold_t hold;
  logic age_tick;
  logic tracker_gclk;
  logic [NUM_BANKS-1:0] bank_open;
  logic [NUM_BANKS-1:0] bank_fresh;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] open_row;
  bank_legal_t legal_now;
  bank_legal_t legal_ahead;
  logic refresh_pending;
  logic [NUM_BANKS-1:0] refresh_banks;
  bank_command_t bank_command;
  logic activity;
  issue_t issue;

  msch_picker u_picker (
    .clk(mclk_int),
    .gclk(tracker_gclk),
    .rst_n(mclk_rst_n_sync),
    .cfg(mclk_config),
    .cfg_valid(mclk_cfg_valid),
    .pick_enable(pick_enable),
    .mclk_run(mclk_run),
    .candidate(candidates),
    .grant(grants),
    .queue_status(queue_status),
    .hold(hold),
    .age_tick(age_tick),
    .bank_open(bank_open),
    .bank_fresh(bank_fresh),
    .legal_now(legal_now),
    .legal_ahead(legal_ahead),
    .refresh_pending(refresh_pending),
    .refresh_banks(refresh_banks),
    .command(bank_command),
    .activity(activity),
    .issue(issue)
  );

  msch_bank_tracker u_bank_tracker (
    .clk(mclk_int),
    .rst_n(mclk_rst_n_sync),
    .scan_en(scan_en),
    .cfg(mclk_config),
    .command(bank_command),
    .activity(activity),
    .age_tick(age_tick),
    .refresh_hold(!mclk_run),
    .gclk(tracker_gclk),
    .bank_open(bank_open),
    .open_row(open_row),
    .bank_fresh(bank_fresh),
    .legal_now(legal_now),
    .legal_ahead(legal_ahead),
    .refresh_pending(refresh_pending),
    .refresh_banks(refresh_banks)
  );

  // write buffer
  logic [NUM_PORTS-1:0] beat_valid;
  logic [NUM_PORTS-1:0] beat_number;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0] beat_data;
  logic [NUM_PORTS-1:0][STRB_BITS-1:0] beat_strb;
  logic [NUM_PORTS-1:0] beat_grant;
  logic [NUM_PORTS-1:0] write_done_valid;
  logic [WB_SLOT_BITS-1:0] write_done_slot;
  logic wb_read_busy;
  logic wb_read_enable;
  logic [WB_ROW_BITS-1:0] wb_read_row;
  logic [DATA_BITS-1:0] wb_read_data;
  logic [STRB_BITS-1:0] wb_read_strb;

  msch_write_buffer u_write_buffer (
    .fclk(fclk_int),
    .fclk_rst_n(fclk_rst_n_sync),
    .scan_en(scan_en),
    .clear(!mclk_run_fclk),
    .beat_valid(beat_valid),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_grant(beat_grant),
    .done_valid(write_done_valid),
    .done_slot(write_done_slot),
    .mclk(mclk_int),
    .mclk_rst_n(mclk_rst_n_sync),
    .flush(mclk_flush),
    .read_busy(wb_read_busy),
    .read_enable(wb_read_enable),
    .read_row(wb_read_row),
    .read_data(wb_read_data),
    .read_strb(wb_read_strb)
  );

  // back end
  logic [NUM_PORTS-1:0] rob_write_valid;
  logic [ROB_SLOT_BITS-1:0] rob_write_slot;
  logic rob_write_beat;
  logic [DATA_BITS-1:0] rob_write_data;
  logic [NUM_PORTS-1:0][WSEQ_BITS:0] write_retire_gray;

  msch_backend u_backend (
    .clk(mclk_int),
    .rst_n(mclk_rst_n_sync),
    .output_rst_n(backend_output_rst_n),
    .scan_en(scan_en),
    .mclk_config(mclk_config),
    .mclk_run(mclk_run),
    .fclk_up(fclk_up_mclk),
    .mclk_drained(mclk_drained),
    .flush(mclk_flush),
    .issue(issue),
    .be_cmd_valid(be_cmd_valid),
    .be_cmd_op(be_cmd_op),
    .be_cmd_bank(be_cmd_bank),
    .be_cmd_row(be_cmd_row),
    .be_cmd_col(be_cmd_col),
    .be_cmd_id(be_cmd_id),
    .be_wr_valid(be_wr_valid),
    .be_wr_data(be_wr_data),
    .be_wr_strb(be_wr_strb),
    .be_rd_valid(be_rd_valid),
    .be_rd_data(be_rd_data),
    .be_rd_id(be_rd_id),
    .wb_read_busy(wb_read_busy),
    .wb_read_enable(wb_read_enable),
    .wb_read_row(wb_read_row),
    .wb_read_data(wb_read_data),
    .wb_read_strb(wb_read_strb),
    .rob_write_valid(rob_write_valid),
    .rob_write_slot(rob_write_slot),
    .rob_write_beat(rob_write_beat),
    .rob_write_data(rob_write_data),
    .write_retire_gray(write_retire_gray)
  );

  // initiator ports

  // port signals gathered by index
  logic [NUM_PORTS-1:0] port_cmd_valid;
  logic [NUM_PORTS-1:0] port_cmd_ready;
  logic [NUM_PORTS-1:0] port_cmd_write;
  logic [NUM_PORTS-1:0] [35:0] port_cmd_addr;
  logic [NUM_PORTS-1:0] [7:0] port_cmd_length;
  logic [NUM_PORTS-1:0] [11:0] port_cmd_height;
  logic [NUM_PORTS-1:0] [23:0] port_cmd_stride;
  logic [NUM_PORTS-1:0] [1:0] port_cmd_qos;
  logic [NUM_PORTS-1:0] [5:0] port_cmd_tag;
  logic [NUM_PORTS-1:0] port_wr_valid;
  logic [NUM_PORTS-1:0] port_wr_ready;
  logic [NUM_PORTS-1:0] [255:0] port_wr_data;
  logic [NUM_PORTS-1:0] [31:0] port_wr_strb;
  logic [NUM_PORTS-1:0] port_wresp_valid;
  logic [NUM_PORTS-1:0] port_wresp_ready;
  logic [NUM_PORTS-1:0] [5:0] port_wresp_tag;
  logic [NUM_PORTS-1:0] port_wresp_error;
  logic [NUM_PORTS-1:0] port_rd_valid;
  logic [NUM_PORTS-1:0] port_rd_ready;
  logic [NUM_PORTS-1:0] [255:0] port_rd_data;
  logic [NUM_PORTS-1:0] [5:0] port_rd_tag;
  logic [NUM_PORTS-1:0] port_rd_last;
  logic [NUM_PORTS-1:0] port_rd_error;

  assign port_cmd_valid = {cpu_cmd_valid, gpu_cmd_valid, dsp_cmd_valid, dec_cmd_valid};
  assign dec_cmd_ready = port_cmd_ready[0];
  assign dsp_cmd_ready = port_cmd_ready[1];
  assign gpu_cmd_ready = port_cmd_ready[2];
  assign cpu_cmd_ready = port_cmd_ready[3];
  assign port_cmd_write = {cpu_cmd_write, gpu_cmd_write, dsp_cmd_write, dec_cmd_write};
  assign port_cmd_addr = {cpu_cmd_addr, gpu_cmd_addr, dsp_cmd_addr, dec_cmd_addr};
  assign port_cmd_length = {cpu_cmd_length, gpu_cmd_length, dsp_cmd_length, dec_cmd_length};
  assign port_cmd_height = {cpu_cmd_height, gpu_cmd_height, dsp_cmd_height, dec_cmd_height};
  assign port_cmd_stride = {cpu_cmd_stride, gpu_cmd_stride, dsp_cmd_stride, dec_cmd_stride};
  assign port_cmd_qos = {cpu_cmd_qos, gpu_cmd_qos, dsp_cmd_qos, dec_cmd_qos};
  assign port_cmd_tag = {cpu_cmd_tag, gpu_cmd_tag, dsp_cmd_tag, dec_cmd_tag};
  assign port_wr_valid = {cpu_wr_valid, gpu_wr_valid, dsp_wr_valid, dec_wr_valid};
  assign dec_wr_ready = port_wr_ready[0];
  assign dsp_wr_ready = port_wr_ready[1];
  assign gpu_wr_ready = port_wr_ready[2];
  assign cpu_wr_ready = port_wr_ready[3];
  assign port_wr_data = {cpu_wr_data, gpu_wr_data, dsp_wr_data, dec_wr_data};
  assign port_wr_strb = {cpu_wr_strb, gpu_wr_strb, dsp_wr_strb, dec_wr_strb};
  assign dec_wresp_valid = port_wresp_valid[0];
  assign dsp_wresp_valid = port_wresp_valid[1];
  assign gpu_wresp_valid = port_wresp_valid[2];
  assign cpu_wresp_valid = port_wresp_valid[3];
  assign port_wresp_ready = {cpu_wresp_ready, gpu_wresp_ready, dsp_wresp_ready, dec_wresp_ready};
  assign dec_wresp_tag = port_wresp_tag[0];
  assign dsp_wresp_tag = port_wresp_tag[1];
  assign gpu_wresp_tag = port_wresp_tag[2];
  assign cpu_wresp_tag = port_wresp_tag[3];
  assign dec_wresp_error = port_wresp_error[0];
  assign dsp_wresp_error = port_wresp_error[1];
  assign gpu_wresp_error = port_wresp_error[2];
  assign cpu_wresp_error = port_wresp_error[3];
  assign dec_rd_valid = port_rd_valid[0];
  assign dsp_rd_valid = port_rd_valid[1];
  assign gpu_rd_valid = port_rd_valid[2];
  assign cpu_rd_valid = port_rd_valid[3];
  assign port_rd_ready = {cpu_rd_ready, gpu_rd_ready, dsp_rd_ready, dec_rd_ready};
  assign dec_rd_data = port_rd_data[0];
  assign dsp_rd_data = port_rd_data[1];
  assign gpu_rd_data = port_rd_data[2];
  assign cpu_rd_data = port_rd_data[3];
  assign dec_rd_tag = port_rd_tag[0];
  assign dsp_rd_tag = port_rd_tag[1];
  assign gpu_rd_tag = port_rd_tag[2];
  assign cpu_rd_tag = port_rd_tag[3];
  assign dec_rd_last = port_rd_last[0];
  assign dsp_rd_last = port_rd_last[1];
  assign gpu_rd_last = port_rd_last[2];
  assign cpu_rd_last = port_rd_last[3];
  assign dec_rd_error = port_rd_error[0];
  assign dsp_rd_error = port_rd_error[1];
  assign gpu_rd_error = port_rd_error[2];
  assign cpu_rd_error = port_rd_error[3];

  logic [NUM_PORTS-1:0] slice_clk;
  logic [NUM_PORTS-1:0] port_clear;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
    logic request_valid;
    logic request_ready;
    request_t request;
    logic read_alloc_valid;
    logic [ROB_SLOT_BITS-1:0] read_alloc_slot;
    logic read_alloc_last;
    logic rob_valid;
    logic [DATA_BITS-1:0] rob_data;
    logic [ROB_SLOT_BITS-1:0] rob_slot;
    logic rob_beat;
    logic rob_take;
    logic [ROB_SLOT_BITS:0] rob_release_count;
    logic fifo_w_valid;
    logic fifo_w_ready;
    burst_t fifo_w_data;
    logic fifo_r_valid;
    logic fifo_r_ready;
    logic [$bits(burst_t)-1:0] fifo_r_data;

    msch_port u_port (
      .clk(fclk_int),
      .rst_n(fclk_rst_n_sync),
      .output_rst_n(port_output_rst_n[port]),
      .scan_en(scan_en),
      .slice_clk(slice_clk[port]),
      .config_valid(fclk_cfg_valid),
      .mclk_run(mclk_run_fclk),
      .mclk_drained(mclk_drained_port),
      .port_clear(port_clear[port]),
      .cmd_valid(port_cmd_valid[port]),
      .cmd_ready(port_cmd_ready[port]),
      .cmd_write(port_cmd_write[port]),
      .cmd_addr(port_cmd_addr[port]),
      .cmd_length(port_cmd_length[port]),
      .cmd_height(port_cmd_height[port]),
      .cmd_stride(port_cmd_stride[port]),
      .cmd_qos(port_cmd_qos[port]),
      .cmd_tag(port_cmd_tag[port]),
      .wr_valid(port_wr_valid[port]),
      .wr_ready(port_wr_ready[port]),
      .wr_data(port_wr_data[port]),
      .wr_strb(port_wr_strb[port]),
      .wresp_valid(port_wresp_valid[port]),
      .wresp_ready(port_wresp_ready[port]),
      .wresp_tag(port_wresp_tag[port]),
      .wresp_error(port_wresp_error[port]),
      .rd_valid(port_rd_valid[port]),
      .rd_ready(port_rd_ready[port]),
      .rd_data(port_rd_data[port]),
      .rd_tag(port_rd_tag[port]),
      .rd_last(port_rd_last[port]),
      .rd_error(port_rd_error[port]),
      .request_valid(request_valid),
      .request_ready(request_ready),
      .request(request),
      .read_alloc_valid(read_alloc_valid),
      .read_alloc_slot(read_alloc_slot),
      .read_alloc_last(read_alloc_last),
      .beat_valid(beat_valid[port]),
      .beat_number(beat_number[port]),
      .beat_data(beat_data[port]),
      .beat_strb(beat_strb[port]),
      .beat_grant(beat_grant[port]),
      .write_retire_gray(write_retire_gray[port]),
      .rob_valid(rob_valid),
      .rob_data(rob_data),
      .rob_slot(rob_slot),
      .rob_beat(rob_beat),
      .rob_take(rob_take)
    );

    msch_unroller #(
      .PORT(port)
    ) u_unroller (
      .clk(slice_clk[port]),
      .rst_n(fclk_rst_n_sync),
      .clear(port_clear[port]),
      .fclk_config(fclk_config),
      .request_valid(request_valid),
      .request_ready(request_ready),
      .request(request),
      .rob_release_count(rob_release_count),
      .read_alloc_valid(read_alloc_valid),
      .read_alloc_slot(read_alloc_slot),
      .read_alloc_last(read_alloc_last),
      .write_done_valid(write_done_valid[port]),
      .write_done_slot(write_done_slot),
      .w_valid(fifo_w_valid),
      .w_ready(fifo_w_ready),
      .w_data(fifo_w_data)
    );

    msch_async_fifo #(
      .WIDTH($bits(burst_t)),
      .DEPTH(CMD_FIFO_DEPTH)
    ) u_cmd_fifo (
      .wclk(slice_clk[port]),
      .wrst_n(fclk_rst_n_sync && !port_clear[port]),
      .w_valid(fifo_w_valid),
      .w_ready(fifo_w_ready),
      .w_data(fifo_w_data),
      .w_read_stopped(queue_stopped_fclk),
      .rclk(mclk_int),
      .rrst_n(mclk_rst_n_sync && !mclk_flush),
      .r_valid(fifo_r_valid),
      .r_ready(fifo_r_ready),
      .r_data(fifo_r_data)
    );

    assign queue_in_valid[port] = fifo_r_valid && queue_accept;
    assign fifo_r_ready = queue_in_ready[port] && queue_accept;
    assign queue_in_burst[port] = burst_t'(fifo_r_data);

    msch_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(mclk_int),
      .rst_n(mclk_rst_n_sync),
      .scan_en(scan_en),
      .in_valid(queue_in_valid[port]),
      .in_ready(queue_in_ready[port]),
      .in_burst(queue_in_burst[port]),
      .flush(mclk_flush),
      .empty(queue_empty[port]),
      .starve_limit(mclk_config.starve_limit[8*port +: 8]),
      .age_tick(age_tick),
      .bank_open(bank_open),
      .open_row(open_row),
      .legal_ahead(legal_ahead),
      .hold(hold),
      .issue(issue),
      .candidate(candidates[port]),
      .grant(grants[port]),
      .status(queue_status[port])
    );

    msch_rob u_rob (
      .mclk(mclk_int),
      .mclk_rst_n(mclk_rst_n_sync),
      .scan_en(scan_en),
      .mclk_run(mclk_run),
      .flush(mclk_flush),
      .write_valid(rob_write_valid[port]),
      .write_slot(rob_write_slot),
      .write_beat(rob_write_beat),
      .write_data(rob_write_data),
      .fclk(fclk_int),
      .slice_clk(slice_clk[port]),
      .fclk_rst_n(fclk_rst_n_sync),
      .clear(port_clear[port]),
      .read_valid(rob_valid),
      .read_data(rob_data),
      .read_slot(rob_slot),
      .read_beat(rob_beat),
      .read_take(rob_take),
      .release_count(rob_release_count)
    );
  end

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
