// Register file on rclk, copied into mclk and fclk by a four-phase handshake.
// A copy loads a snapshot of every register, raises the request and keeps the
// snapshot unchanged until both data domains have dropped their acknowledge
// again, so each domain takes the whole snapshot in a single edge. A copy runs
// after every register write and whenever a data domain reports that it lost
// its copy in a reset. The fclk copy counts as valid only while no write is
// waiting for its copy, so the ports open with the last written values.
module msch_regs
  import msch_pkg::*;
(
  input  logic         rclk,
  input  logic         rclk_rst_n,
  input  logic         output_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         mclk,
  input  logic         mclk_rst_n,
  output mclk_config_t mclk_config,
  output logic         mclk_cfg_valid,
  input  logic         fclk,
  input  logic         fclk_rst_n,
  output fclk_config_t fclk_config,
  output logic         fclk_cfg_valid,
  input  logic         scan_en
);

  // field order of mclk_config_t
  localparam mclk_config_t MCLK_DEFAULTS = {
    DEFAULT_T_RCD,
    DEFAULT_T_RP,
    DEFAULT_T_RAS,
    DEFAULT_T_RRD,
    DEFAULT_T_CCD,
    DEFAULT_T_RTP,
    DEFAULT_T_WRP,
    DEFAULT_T_FAW,
    DEFAULT_T_RTW,
    DEFAULT_T_WTR,
    DEFAULT_T_WDATA,
    DEFAULT_T_RPAB,
    DEFAULT_T_RFCAB,
    DEFAULT_T_RFCPB,
    DEFAULT_T_REFI,
    DEFAULT_REF_PER_BANK,
    DEFAULT_REF_ENABLE,
    DEFAULT_STARVE,
    DEFAULT_CLOSE_PAGE
  };

  localparam fclk_config_t FCLK_DEFAULTS = DEFAULT_QOS;

  // class and force bits of the four ports
  localparam logic [15:0] QOS_MASK = 16'h7777;

  logic [13:0]  word_address;
  logic         access;
  logic         write_access;
  logic         ack;
  logic [31:0]  read_value;
  logic [31:0]  read_data;
  logic [31:0]  timing_act_value;
  logic [31:0]  timing_col_value;
  logic [31:0]  timing_turn_value;
  logic [31:0]  timing_ref_value;
  logic [31:0]  refresh_value;
  logic [31:0]  qos_value;
  logic [31:0]  starve_value;
  logic [31:0]  page_value;
  mclk_config_t registers_mclk;
  fclk_config_t registers_fclk;

  logic         copy_request;
  logic         copy_request_next;
  logic         copy_dirty;
  logic         copy_dirty_next;
  logic         copy_busy;
  logic         copy_needed;
  logic         copy_idle;
  logic         copy_start;
  logic         copy_landed;
  logic         copy_pending;
  logic         snapshot_clock;
  mclk_config_t snapshot_mclk;
  fclk_config_t snapshot_fclk;
  logic         mclk_ack_synced;
  logic         mclk_valid_synced;
  logic         fclk_ack_synced;
  logic         fclk_valid_synced;

  logic         mclk_request;
  logic         mclk_ack;
  logic         mclk_capture;
  logic         mclk_loaded;
  logic         mclk_config_clock;
  logic         fclk_request;
  logic         fclk_ack;
  logic         fclk_capture;
  logic         fclk_loaded;
  logic         fclk_config_clock;
  logic         fclk_copy_busy;

  // request and acknowledge
  assign word_address = reg_addr[15:2];
  assign access = reg_req && !ack;
  assign write_access = access && reg_write;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= access;
    end
  end

  always_ff @(posedge rclk) begin
    if (access) begin
      read_data <= reg_write ? 32'h0 : read_value;
    end
  end

  assign reg_ack = ack && output_rst_n;
  assign reg_rdata = ack ? read_data : 32'h0;

  // register write
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      registers_mclk <= MCLK_DEFAULTS;
      registers_fclk <= FCLK_DEFAULTS;
    end else if (write_access) begin
      case (word_address)
        REG_TIMING_ACT[15:2]: begin
          registers_mclk.t_rcd <= reg_wdata[7:0];
          registers_mclk.t_rp <= reg_wdata[15:8];
          registers_mclk.t_ras <= reg_wdata[23:16];
          registers_mclk.t_rrd <= reg_wdata[31:24];
        end
        REG_TIMING_COL[15:2]: begin
          registers_mclk.t_ccd <= reg_wdata[7:0];
          registers_mclk.t_rtp <= reg_wdata[15:8];
          registers_mclk.t_wrp <= reg_wdata[23:16];
          registers_mclk.t_faw <= reg_wdata[31:24];
        end
        REG_TIMING_TURN[15:2]: begin
          registers_mclk.t_rtw <= reg_wdata[7:0];
          registers_mclk.t_wtr <= reg_wdata[15:8];
          registers_mclk.t_wdata <= reg_wdata[23:16];
          registers_mclk.t_rpab <= reg_wdata[31:24];
        end
        REG_TIMING_REF[15:2]: begin
          registers_mclk.t_rfcab <= reg_wdata[9:0];
          registers_mclk.t_rfcpb <= reg_wdata[25:16];
        end
        REG_REFRESH[15:2]: begin
          registers_mclk.t_refi <= reg_wdata[15:0];
          registers_mclk.ref_per_bank <= reg_wdata[16];
          registers_mclk.ref_enable <= reg_wdata[17];
        end
        REG_QOS[15:2]: begin
          registers_fclk.qos <= reg_wdata[15:0] & QOS_MASK;
        end
        REG_STARVE[15:2]: begin
          registers_mclk.starve_limit <= reg_wdata;
        end
        REG_PAGE[15:2]: begin
          registers_mclk.close_page <= reg_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  // register read
  assign timing_act_value = {registers_mclk.t_rrd, registers_mclk.t_ras, registers_mclk.t_rp, registers_mclk.t_rcd};
  assign timing_col_value = {registers_mclk.t_faw, registers_mclk.t_wrp, registers_mclk.t_rtp, registers_mclk.t_ccd};
  assign timing_turn_value = {registers_mclk.t_rpab, registers_mclk.t_wdata, registers_mclk.t_wtr, registers_mclk.t_rtw};
  assign timing_ref_value = {6'h0, registers_mclk.t_rfcpb, 6'h0, registers_mclk.t_rfcab};
  assign refresh_value = {14'h0, registers_mclk.ref_enable, registers_mclk.ref_per_bank, registers_mclk.t_refi};
  assign qos_value = {16'h0, registers_fclk.qos};
  assign starve_value = registers_mclk.starve_limit;
  assign page_value = {31'h0, registers_mclk.close_page};

  always_comb begin
    case (word_address)
      REG_ID[15:2]: read_value = ID_VALUE;
      REG_STATUS[15:2]: read_value = {31'h0, copy_pending};
      REG_TIMING_ACT[15:2]: read_value = timing_act_value;
      REG_TIMING_COL[15:2]: read_value = timing_col_value;
      REG_TIMING_TURN[15:2]: read_value = timing_turn_value;
      REG_TIMING_REF[15:2]: read_value = timing_ref_value;
      REG_REFRESH[15:2]: read_value = refresh_value;
      REG_QOS[15:2]: read_value = qos_value;
      REG_STARVE[15:2]: read_value = starve_value;
      REG_PAGE[15:2]: read_value = page_value;
      default: read_value = 32'h0;
    endcase
  end

  // copy control
  // A data domain that was reset reports valid low, which asks for a copy. The
  // dirty flag comes out of an rclk reset set, so the defaults are copied.
  assign copy_needed = copy_dirty || !mclk_valid_synced || !fclk_valid_synced;
  assign copy_idle = !copy_request && !mclk_ack_synced && !fclk_ack_synced;
  assign copy_start = rclk_rst_n && copy_idle && copy_needed;
  assign copy_landed = mclk_ack_synced && fclk_ack_synced;
  assign copy_pending = copy_needed || copy_request;

  assign copy_request_next = copy_start || (copy_request && !copy_landed);
  assign copy_dirty_next = write_access || (copy_dirty && !copy_start);

  // Busy covers a write from its reg_ack until both data domains hold it. It is
  // a register of its own because it crosses into fclk.
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      copy_request <= 1'b0;
      copy_dirty <= 1'b1;
      copy_busy <= 1'b1;
    end else begin
      copy_request <= copy_request_next;
      copy_dirty <= copy_dirty_next;
      copy_busy <= copy_request_next || copy_dirty_next;
    end
  end

  // The snapshot has no reset and its gate no reset term. It must hold still
  // through an rclk reset, because a data domain may still be taking it.
  msch_clock_gate u_snapshot_gate (
    .clk(rclk),
    .enable(copy_start),
    .test_enable(scan_en),
    .gclk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_mclk <= registers_mclk;
    snapshot_fclk <= registers_fclk;
  end

  msch_sync #(
    .WIDTH(2)
  ) u_mclk_status_sync (
    .clk(rclk),
    .d({mclk_ack, mclk_loaded}),
    .q({mclk_ack_synced, mclk_valid_synced})
  );

  msch_sync #(
    .WIDTH(2)
  ) u_fclk_status_sync (
    .clk(rclk),
    .d({fclk_ack, fclk_loaded}),
    .q({fclk_ack_synced, fclk_valid_synced})
  );

  // mclk copy
  msch_sync u_mclk_request_sync (
    .clk(mclk),
    .d(copy_request),
    .q(mclk_request)
  );

  assign mclk_capture = mclk_request && !mclk_ack;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      mclk_ack <= 1'b0;
      mclk_loaded <= 1'b0;
    end else begin
      mclk_ack <= mclk_request;
      mclk_loaded <= mclk_loaded || mclk_capture;
    end
  end

  assign mclk_cfg_valid = mclk_loaded && mclk_rst_n;

  msch_clock_gate u_mclk_config_gate (
    .clk(mclk),
    .enable(mclk_capture || !mclk_rst_n),
    .test_enable(scan_en),
    .gclk(mclk_config_clock)
  );

  always_ff @(posedge mclk_config_clock) begin
    if (!mclk_rst_n) begin
      mclk_config <= MCLK_DEFAULTS;
    end else begin
      mclk_config <= snapshot_mclk;
    end
  end

  // fclk copy
  msch_sync u_fclk_request_sync (
    .clk(fclk),
    .d(copy_request),
    .q(fclk_request)
  );

  assign fclk_capture = fclk_request && !fclk_ack;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      fclk_ack <= 1'b0;
      fclk_loaded <= 1'b0;
    end else begin
      fclk_ack <= fclk_request;
      fclk_loaded <= fclk_loaded || fclk_capture;
    end
  end

  // A copy taken before the reset ended may miss writes made during it, so the
  // ports wait until the rclk side has no write left to copy.
  msch_sync u_copy_busy_sync (
    .clk(fclk),
    .d(copy_busy),
    .q(fclk_copy_busy)
  );

  assign fclk_cfg_valid = fclk_loaded && fclk_rst_n && !fclk_copy_busy;

  msch_clock_gate u_fclk_config_gate (
    .clk(fclk),
    .enable(fclk_capture || !fclk_rst_n),
    .test_enable(scan_en),
    .gclk(fclk_config_clock)
  );

  always_ff @(posedge fclk_config_clock) begin
    if (!fclk_rst_n) begin
      fclk_config <= FCLK_DEFAULTS;
    end else begin
      fclk_config <= snapshot_fclk;
    end
  end

endmodule
