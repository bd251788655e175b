// One register stage on a static strap
module noc_seg_strap_stage #(
  parameter int WIDTH = 1
)
(
  input  logic             clk,
  input  logic [WIDTH-1:0] in_strap,
  output logic [WIDTH-1:0] out_strap
);

  always_ff @(posedge clk) begin
    out_strap <= in_strap;
  end

endmodule
