// Reset synchronizer: asserted and released through two flops
module noc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  noc_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n)
  );

endmodule
