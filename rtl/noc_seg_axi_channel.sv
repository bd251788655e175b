// Full register slice for one AXI channel. A main register drives the output
// and a skid register catches the one transfer that arrives in the cycle the
// output stalls, so ready is a register output and the channel still moves one
// transfer per cycle. Both data registers load through clock gates whose enables
// are exactly their load conditions, so they have no hold muxes.
module noc_seg_axi_channel #(
  parameter int WIDTH = 8
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             main_load;
  logic             skid_load;

  // Load conditions
  assign in_ready = rst_n && !skid_valid;
  assign in_fire = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;
  assign main_load = out_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !out_free;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Main register
  logic main_clk;

  noc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid register
  logic skid_clk;

  noc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
