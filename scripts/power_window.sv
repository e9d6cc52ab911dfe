`timescale 1ns/1ps
// Switching activity of the block over one window of a bench run, bound into msch_tb for the power runs only
module msch_power_window;

  real from_ns;
  real to_ns;
  string saif_file;
  bit dumping = 0;

  // The run ends at the window's end, or earlier at the bench's own finish, which may fall within a nanosecond
  // before the rounded time of its FIGURE line.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns)
        $fatal(1, "power window: +power_to_ns missing or not after +power_from_ns");
      if (!$value$plusargs("power_saif=%s", saif_file))
        $fatal(1, "power window: +power_saif missing");
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, msch_tb.dut);
      dumping = 1;
      #(to_ns - from_ns);
      $finish;
    end
  end

  final begin
    if (dumping) $display("POWER window %0.3f to %0.3f ns into %s", from_ns, $realtime, saif_file);
  end

endmodule

bind msch_tb msch_power_window power_window ();
