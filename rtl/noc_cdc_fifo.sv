// Two-clock FIFO in flops with gray-coded pointers. Each pointer crosses through
// two-flop synchronizers, so the storage is read only behind a synchronized
// pointer. Both sides must be reset together; the users arrange that.
module noc_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 3
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,

  input  logic             rclk,
  input  logic             rrst_n,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_ready
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] wptr_bin;
  logic [ADDR_W:0] wptr_gray;
  logic [ADDR_W:0] rptr_bin;
  logic [ADDR_W:0] rptr_gray;
  logic [ADDR_W:0] rptr_gray_wclk;
  logic [ADDR_W:0] wptr_gray_rclk;

  // Write side
  logic [ADDR_W:0] wptr_bin_next;
  logic            full;

  assign full = (wptr_gray == {~rptr_gray_wclk[ADDR_W:ADDR_W-1], rptr_gray_wclk[ADDR_W-2:0]});
  assign w_ready = !full && wrst_n;
  assign wptr_bin_next = wptr_bin + 1'b1;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (w_valid && !full) begin
      wptr_bin <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (w_valid && !full) begin
      storage[wptr_bin[ADDR_W-1:0]] <= w_data;
    end
  end

  // Pointer crossings
  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_sync
    noc_sync u_rptr_sync (
      .clk (wclk),
      .d   (rptr_gray[bit_index]),
      .q   (rptr_gray_wclk[bit_index])
    );
    noc_sync u_wptr_sync (
      .clk (rclk),
      .d   (wptr_gray[bit_index]),
      .q   (wptr_gray_rclk[bit_index])
    );
  end

  // Read side
  logic [ADDR_W:0] rptr_bin_next;
  logic            empty;

  assign empty = (rptr_gray == wptr_gray_rclk);
  assign r_valid = !empty && rrst_n;
  assign r_data = storage[rptr_bin[ADDR_W-1:0]];
  assign rptr_bin_next = rptr_bin + 1'b1;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (r_ready && !empty) begin
      rptr_bin <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

endmodule
