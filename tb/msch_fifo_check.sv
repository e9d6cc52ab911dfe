// Crossing run: a command FIFO gives its read side only words that were written and not yet taken
module msch_fifo_check (
  input logic wclk,
  input logic write_enable,
  input logic rclk,
  input logic rrst_n,
  input logic read_enable
);
  import msch_tb_pkg::*;

  int unread = 0;
  int taken = 0;

  always @(posedge wclk) begin
    if (write_enable) unread++;
  end

  // A read-side reset drops every word. Words that the write side sends while
  // the read side is in reset are counted all the same, which can hide a
  // later fault but never reports a false one.
  always @(posedge rclk) begin
    if (!rrst_n) begin
      unread = 0;
    end else if (read_enable) begin
      taken++;
      if (unread == 0) fail($sformatf("%m: the read side took a word that was never written (word %0d)", taken));
      else unread--;
    end
  end

endmodule

bind msch_async_fifo msch_fifo_check u_fifo_check (
  .wclk(wclk),
  .write_enable(write_enable),
  .rclk(rclk),
  .rrst_n(rrst_n),
  .read_enable(read_enable)
);
