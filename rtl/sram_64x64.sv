// Two-port 64x64 register file, write on wclk, registered read on rclk. The design relies on the
// macro holding its read data from one read to the next while its read enable is low, so a
// replacement macro must do the same.
module sram_64x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Full-word writes only, so the mask is tied high
  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
