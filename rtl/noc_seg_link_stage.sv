// One register stage on a link channel, flits forward and credits back
module noc_seg_link_stage
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // From the sender
  input  logic               in_valid,
  input  logic [FLIT_W-1:0]  in_flit,
  output logic [NUM_VCS-1:0] in_credit,
  output logic               in_up,

  // To the receiver
  output logic               out_valid,
  output logic [FLIT_W-1:0]  out_flit,
  input  logic [NUM_VCS-1:0] out_credit,
  input  logic               out_up
);

  // The gate opens only in cycles that bring a flit. It is the register's
  // load enable, so the flit register has no hold mux.
  logic flit_clk;

  noc_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  // Bits 138:128 are zero on every flit, so they are not stored
  always_ff @(posedge flit_clk) begin
    out_flit[FLIT_W-1:F_POISON] <= in_flit[FLIT_W-1:F_POISON];
    out_flit[PAYLOAD_W-1:0] <= in_flit[PAYLOAD_W-1:0];
  end

  assign out_flit[F_POISON-1:PAYLOAD_W] = '0;

  // Valid, credits and up on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= '0;
      in_up <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
      in_up <= out_up;
    end
  end

endmodule
