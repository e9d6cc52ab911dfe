// Clock-crossing FIFO with Gray-coded pointers and flop storage. A write stores
// the word and advances the write pointer at the same wclk edge. The pointer
// reaches the read side through msch_sync, so the word shows r_valid after the
// second rclk edge that follows its write, with r_data read straight from the
// storage flops. A write-side reset clears the pointer only once the read side
// is seen stopped, and the read side waits for that cleared pointer after its
// own reset.
module msch_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,
  input  logic             w_read_stopped,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             r_valid,
  input  logic             r_ready,
  output logic [WIDTH-1:0] r_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] full_pattern;
  logic                    write_enable;
  logic                    read_enable;
  logic                    write_clear_seen;

  // write side
  assign full_pattern = read_gray_synced ^ {2'b11, {(POINTER_BITS - 2){1'b0}}};
  assign w_ready = wrst_n && (write_gray != full_pattern);
  assign write_enable = w_valid && w_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_binary <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
    end
  end

  // The Gray register has no reset. It keeps its value through a write-side
  // reset until w_read_stopped shows that the read side takes no word, because
  // a clear of several bits seen by a running read side would show it words
  // that were never written.
  always_ff @(posedge wclk) begin
    if (write_enable) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end else if (!wrst_n && w_read_stopped) begin
      write_gray <= '0;
    end
  end

  always_ff @(posedge wclk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= w_data;
    end
  end

  msch_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(wclk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // read side
  assign r_valid = rrst_n && write_clear_seen && (read_gray != write_gray_synced);
  assign read_enable = r_valid && r_ready;
  assign read_binary_next = read_binary + POINTER_BITS'(1);
  assign r_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  msch_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(rclk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // The write side may clear its pointer after the read side has left its own
  // reset, so no word is taken until the cleared pointer has been seen.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      write_clear_seen <= 1'b0;
    end else if (write_gray_synced == '0) begin
      write_clear_seen <= 1'b1;
    end
  end

endmodule
