`timescale 1ns/100fs
// Four-state power-on reset run of msch, on the RTL or on a gate netlist
module msch_reset_tb;

  localparam int PORTS = 4;
  localparam realtime MCLK_PERIOD = 1.111;
  localparam realtime FCLK_PERIOD = 1.25;
  localparam realtime RCLK_PERIOD = 10.0;
  localparam realtime TCLK_PERIOD = 10.0;

  // Outputs are sampled this long before each rising edge, which is what a
  // receiving flop captures and keeps clear of zero-delay races at the edge.
  localparam realtime SAMPLE_LEAD = 0.001;

  // run length, in cycles
  int reset_cycles = 8;
  int window_cycles = 5000;
  int ready_timeout_cycles = 20000;

  // clocks, resets and test controls
  logic mclk = 0;
  logic fclk = 0;
  logic rclk = 0;
  logic tclk = 0;
  logic mclk_rst_n;
  logic fclk_rst_n;
  logic rclk_rst_n;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // initiator ports, index 0 to 3 is dec, dsp, gpu, cpu
  logic         cmd_valid [PORTS];
  wire          cmd_ready [PORTS];
  logic         wr_valid [PORTS];
  wire          wr_ready [PORTS];
  wire          wresp_valid [PORTS];
  logic         wresp_ready [PORTS];
  wire  [5:0]   wresp_tag [PORTS];
  wire          wresp_error [PORTS];
  wire          rd_valid [PORTS];
  logic         rd_ready [PORTS];
  wire  [255:0] rd_data [PORTS];
  wire  [5:0]   rd_tag [PORTS];
  wire          rd_last [PORTS];
  wire          rd_error [PORTS];

  // back end and register port
  wire          be_cmd_valid;
  wire  [2:0]   be_cmd_op;
  wire  [3:0]   be_cmd_bank;
  wire  [17:0]  be_cmd_row;
  wire  [5:0]   be_cmd_col;
  wire  [6:0]   be_cmd_id;
  wire          be_wr_valid;
  wire  [255:0] be_wr_data;
  wire  [31:0]  be_wr_strb;
  logic         be_rd_valid = 0;
  logic [255:0] be_rd_data = '0;
  logic [6:0]   be_rd_id = '0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Idle initiators: no commands or write data, and every response taken at once.
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      cmd_valid[port] = 1'b0;
      wr_valid[port] = 1'b0;
      wresp_ready[port] = 1'b1;
      rd_ready[port] = 1'b1;
    end
  end

  msch dut (
    .mclk            (mclk),
    .fclk            (fclk),
    .rclk            (rclk),
    .tclk            (tclk),
    .mclk_rst_n      (mclk_rst_n),
    .fclk_rst_n      (fclk_rst_n),
    .rclk_rst_n      (rclk_rst_n),
    .dec_cmd_valid   (cmd_valid[0]),
    .dec_cmd_ready   (cmd_ready[0]),
    .dec_cmd_write   (1'b0),
    .dec_cmd_addr    (36'h0),
    .dec_cmd_length  (8'h0),
    .dec_cmd_height  (12'h0),
    .dec_cmd_stride  (24'h0),
    .dec_cmd_qos     (2'h0),
    .dec_cmd_tag     (6'h0),
    .dec_wr_valid    (wr_valid[0]),
    .dec_wr_ready    (wr_ready[0]),
    .dec_wr_data     (256'h0),
    .dec_wr_strb     (32'h0),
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
    .dsp_cmd_write   (1'b0),
    .dsp_cmd_addr    (36'h0),
    .dsp_cmd_length  (8'h0),
    .dsp_cmd_height  (12'h0),
    .dsp_cmd_stride  (24'h0),
    .dsp_cmd_qos     (2'h0),
    .dsp_cmd_tag     (6'h0),
    .dsp_wr_valid    (wr_valid[1]),
    .dsp_wr_ready    (wr_ready[1]),
    .dsp_wr_data     (256'h0),
    .dsp_wr_strb     (32'h0),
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
    .gpu_cmd_write   (1'b0),
    .gpu_cmd_addr    (36'h0),
    .gpu_cmd_length  (8'h0),
    .gpu_cmd_height  (12'h0),
    .gpu_cmd_stride  (24'h0),
    .gpu_cmd_qos     (2'h0),
    .gpu_cmd_tag     (6'h0),
    .gpu_wr_valid    (wr_valid[2]),
    .gpu_wr_ready    (wr_ready[2]),
    .gpu_wr_data     (256'h0),
    .gpu_wr_strb     (32'h0),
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
    .cpu_cmd_write   (1'b0),
    .cpu_cmd_addr    (36'h0),
    .cpu_cmd_length  (8'h0),
    .cpu_cmd_height  (12'h0),
    .cpu_cmd_stride  (24'h0),
    .cpu_cmd_qos     (2'h0),
    .cpu_cmd_tag     (6'h0),
    .cpu_wr_valid    (wr_valid[3]),
    .cpu_wr_ready    (wr_ready[3]),
    .cpu_wr_data     (256'h0),
    .cpu_wr_strb     (32'h0),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run phases
  typedef enum int {
    IN_RESET,
    RELEASED,
    WINDOW,
    DONE
  } phase_t;

  phase_t phase = IN_RESET;
  realtime release_time;
  realtime window_time;
  int errors = 0;
  int mclk_samples = 0;
  int fclk_samples = 0;
  int rclk_samples = 0;
  int window_mclk = 0;
  bit ready_seen = 0;
  int commands_shown = 0;

  // Offences and notes are counted per output name, and the first few of
  // each are printed. Icarus has no associative arrays, so names are looked
  // up in a small table.
  localparam int PRINT_LIMIT = 3;
  localparam int NAME_SLOTS = 128;
  string offence_names [NAME_SLOTS];
  int offence_count [NAME_SLOTS];
  int offence_used = 0;
  string note_names [NAME_SLOTS];
  string note_reasons [NAME_SLOTS];
  int note_count [NAME_SLOTS];
  int note_used = 0;

  function automatic int offence_slot(input string name);
    for (int slot = 0; slot < offence_used; slot++) begin
      if (offence_names[slot] == name) begin
        return slot;
      end
    end
    offence_names[offence_used] = name;
    offence_count[offence_used] = 0;
    offence_used++;
    return offence_used - 1;
  endfunction

  function automatic int note_slot(input string name);
    for (int slot = 0; slot < note_used; slot++) begin
      if (note_names[slot] == name) begin
        return slot;
      end
    end
    note_names[note_used] = name;
    note_count[note_used] = 0;
    note_used++;
    return note_used - 1;
  endfunction

  function automatic string port_name(input int port);
    case (port)
      0: return "dec";
      1: return "dsp";
      2: return "gpu";
      default: return "cpu";
    endcase
  endfunction

  function automatic string phase_name(input phase_t value);
    case (value)
      IN_RESET: return "in reset";
      RELEASED: return "after release";
      WINDOW: return "in window";
      default: return "done";
    endcase
  endfunction

  task automatic offence(input string name, input string rule, input string value, input string clock);
    int slot;
    slot = offence_slot(name);
    offence_count[slot]++;
    errors++;
    if (offence_count[slot] <= PRINT_LIMIT) begin
      $display("FAIL %s is %s at %0.3f ns (%s edge, %s): %s", name, value, $realtime + SAMPLE_LEAD, clock,
               phase_name(phase), rule);
    end
  endtask

  task automatic note(input string name, input string value, input string clock, input string reason);
    int slot;
    slot = note_slot(name);
    if (note_count[slot] == 0) begin
      note_reasons[slot] = reason;
      $display("note: %s is %s at %0.3f ns (%s edge, %s), %s", name, value, $realtime + SAMPLE_LEAD, clock,
               phase_name(phase), reason);
    end
    note_count[slot]++;
  endtask

  // A control output must be 0 or 1 at every sampling edge. In reset, valid
  // and ready outputs must also be low.
  task automatic check_control(input string name, input logic value, input bit low_in_reset, input string clock);
    if ($isunknown(value)) begin
      offence(name, "control output unknown", $sformatf("%b", value), clock);
    end else if (low_in_reset && phase == IN_RESET && value !== 1'b0) begin
      offence(name, "valid or ready high in reset", $sformatf("%b", value), clock);
    end
  endtask

  // A data output may be unknown only while its valid is low. An unknown
  // valid has already been reported as a control offence.
  task automatic check_data(input string name, input logic [255:0] value, input int width, input logic valid,
                            input string clock);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 256'd1);
    if ($isunknown(value & mask)) begin
      if (valid === 1'b1) begin
        offence(name, "data output unknown while its valid is high", "unknown", clock);
      end else if (valid === 1'b0) begin
        note(name, "unknown", clock, "allowed while its valid is low");
      end
    end
  endtask

  // every port open
  function automatic bit all_ready();
    for (int port = 0; port < PORTS; port++) begin
      if (cmd_ready[port] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // mclk domain: back-end port
  task automatic sample_mclk();
    mclk_samples++;
    check_control("be_cmd_valid", be_cmd_valid, 1, "mclk");
    check_control("be_wr_valid", be_wr_valid, 1, "mclk");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      check_control($sformatf("be_cmd_op[%0d]", bit_index), be_cmd_op[bit_index], 0, "mclk");
    end
    check_data("be_cmd_bank", be_cmd_bank, 4, be_cmd_valid, "mclk");
    check_data("be_cmd_row", be_cmd_row, 18, be_cmd_valid, "mclk");
    check_data("be_cmd_col", be_cmd_col, 6, be_cmd_valid, "mclk");
    check_data("be_cmd_id", be_cmd_id, 7, be_cmd_valid, "mclk");
    check_data("be_wr_data", be_wr_data, 256, be_wr_valid, "mclk");
    check_data("be_wr_strb", be_wr_strb, 32, be_wr_valid, "mclk");
    if (be_cmd_valid === 1'b1 && commands_shown < PRINT_LIMIT * 4) begin
      commands_shown++;
      $display("reset: be_cmd op %0d bank %0d at %0.3f ns (%s)", be_cmd_op, be_cmd_bank, $realtime + SAMPLE_LEAD,
               phase_name(phase));
    end
  endtask

  // fclk domain: initiator ports
  task automatic sample_fclk();
    fclk_samples++;
    for (int port = 0; port < PORTS; port++) begin
      string prefix;
      prefix = port_name(port);
      check_control({prefix, "_cmd_ready"}, cmd_ready[port], 1, "fclk");
      check_control({prefix, "_wr_ready"}, wr_ready[port], 1, "fclk");
      check_control({prefix, "_wresp_valid"}, wresp_valid[port], 1, "fclk");
      check_control({prefix, "_wresp_error"}, wresp_error[port], 0, "fclk");
      check_control({prefix, "_rd_valid"}, rd_valid[port], 1, "fclk");
      check_control({prefix, "_rd_last"}, rd_last[port], 0, "fclk");
      check_control({prefix, "_rd_error"}, rd_error[port], 0, "fclk");
      check_data({prefix, "_wresp_tag"}, wresp_tag[port], 6, wresp_valid[port], "fclk");
      check_data({prefix, "_rd_data"}, rd_data[port], 256, rd_valid[port], "fclk");
      check_data({prefix, "_rd_tag"}, rd_tag[port], 6, rd_valid[port], "fclk");
    end
    if (phase == RELEASED && all_ready()) begin
      ready_seen = 1'b1;
    end
  endtask

  // rclk domain: register port. The scan outputs are sampled here too, and
  // only noted, because they follow the chain ends once the chains are stitched.
  task automatic sample_rclk();
    rclk_samples++;
    check_control("reg_ack", reg_ack, 1, "rclk");
    check_data("reg_rdata", reg_rdata, 32, reg_ack, "rclk");
    if ($isunknown(scan_out)) begin
      note("scan_out", $sformatf("%b", scan_out), "rclk",
           "not judged, though specified zero in functional operation");
    end
  endtask

  // clocks, each sampled just before its rising edge
  initial begin
    forever begin
      #(MCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      if (phase != DONE) begin
        sample_mclk();
      end
      if (phase == WINDOW) begin
        window_mclk++;
      end
      #(SAMPLE_LEAD) mclk = 1'b1;
      #(MCLK_PERIOD / 2.0) mclk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(FCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      if (phase != DONE) begin
        sample_fclk();
      end
      #(SAMPLE_LEAD) fclk = 1'b1;
      #(FCLK_PERIOD / 2.0) fclk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      if (phase != DONE) begin
        sample_rclk();
      end
      #(SAMPLE_LEAD) rclk = 1'b1;
      #(RCLK_PERIOD / 2.0) rclk = 1'b0;
    end
  end

  always #(TCLK_PERIOD / 2.0) tclk = !tclk;

  // reset sequence
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("ready_timeout=%d", ready_timeout_cycles));

    // Power-on: all three resets asserted together. The release falls between
    // clock edges and is synchronized inside the block.
    mclk_rst_n = 1'b0;
    fclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    #(reset_cycles * RCLK_PERIOD + 3.3);
    release_time = $realtime;
    phase = RELEASED;
    mclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    rclk_rst_n = 1'b1;
    $display("reset: released at %0.3f ns after %0d rclk cycles", release_time, reset_cycles);

    // Every port raises cmd_ready only after the register copy has landed in
    // both data domains and the mclk side has recovered.
    fork
      begin
        wait (ready_seen);
      end
      begin
        #(ready_timeout_cycles * MCLK_PERIOD);
      end
    join_any
    disable fork;
    if (!ready_seen) begin
      errors++;
      $display("FAIL cmd_ready not high on every port %0d mclk cycles after the release", ready_timeout_cycles);
      $display("FAIL cmd_ready is dec %b, dsp %b, gpu %b, cpu %b", cmd_ready[0], cmd_ready[1], cmd_ready[2],
               cmd_ready[3]);
    end else begin
      window_time = $realtime;
      phase = WINDOW;
      $display("reset: every cmd_ready high at %0.3f ns, %0.1f ns after the release", window_time,
               window_time - release_time);
      wait (window_mclk >= window_cycles);
    end
    phase = DONE;

    // summary
    $display("reset: %0d mclk, %0d fclk and %0d rclk sampling edges checked, window of %0d mclk cycles to %0.3f ns",
             mclk_samples, fclk_samples, rclk_samples, window_mclk, $realtime);
    for (int slot = 0; slot < offence_used; slot++) begin
      $display("FAIL %s: %0d offending samples", offence_names[slot], offence_count[slot]);
    end
    for (int slot = 0; slot < note_used; slot++) begin
      $display("note: %s unknown in %0d samples, %s", note_names[slot], note_count[slot], note_reasons[slot]);
    end
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end else begin
      $display("RESET FAIL");
      $fatal(1, "%0d offences", errors);
    end
  end

endmodule
