// msch_sync for the crossing run: instances named in +late_sync take one more edge
module msch_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;
  bit late = 0;

  // A first stage that goes metastable may resolve to the old value, so the
  // change reaches q one edge later than in the other synchronizers.
  initial begin
    string name;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", name)) begin
      for (int start = 0; start + name.len() <= path.len(); start++) begin
        if (path.substr(start, start + name.len() - 1) == name) late = 1;
      end
    end
    if (late) $display("crossing run: %s resolves one edge late", path);
  end

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign q = late ? stage3 : stage2;

endmodule
