// Scan flush testbench for the msch netlist
`timescale 1ns / 1ps

module msch_scan_tb;

  logic tclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  int cycles;
  integer seed;

  // Test mode and shift held, functional clocks low, resets released. The other inputs float, since a
  // scan cell with SE high takes only SI.
  msch dut (
    .mclk(1'b0),
    .fclk(1'b0),
    .rclk(1'b0),
    .tclk(tclk),
    .mclk_rst_n(1'b1),
    .fclk_rst_n(1'b1),
    .rclk_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tclk, 10 ns
  always #5 tclk = ~tclk;

  // The tester's cycle: strobe scan_out and change scan_in at the falling edge. Each SHIFT line gives the
  // bits taken at the rising edge before it and scan_out after that edge. A chain's input changes in about
  // one cycle of eight, since every change toggles the logic behind all the cells it passes.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan flush: +cycles=N is needed");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    repeat (cycles) begin
      @(negedge tclk);
      $display("SHIFT %b %b", scan_in, scan_out);
      scan_in = scan_in ^ (16'($random(seed)) & 16'($random(seed)) & 16'($random(seed)));
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
