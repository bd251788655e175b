// Four-way crossbar. Each output keeps its own copies of the registered grant, one
// per slice of the flit, so the wide mux selects are driven by nearby flops.
module noc_router_crossbar
  import noc_pkg::*;
#(
  parameter int COPIES = 4
)
(
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,

  input  logic [3:0][3:0]                     grant,
  input  logic [3:0]                          grant_valid,
  input  logic [3:0]                          credit_taken,
  input  logic [3:0][VC_ID_W+3+PAYLOAD_W-1:0] in_data,

  output logic [3:0]                          out_valid,
  output logic [3:0][VC_ID_W+3+PAYLOAD_W-1:0] out_data,
  output logic [3:0]                          out_credit_taken,
  output logic [3:0]                          pending
);

  localparam int DATA_W = VC_ID_W + 3 + PAYLOAD_W;
  localparam int SLICE_W = (DATA_W + COPIES - 1) / COPIES;

  // Grant registers
  logic [3:0][COPIES-1:0][3:0] select_q;
  logic [3:0]                  taken_q;
  logic [3:0]                  valid_q;
  logic [3:0]                  out_valid_q;

  always_ff @(posedge gated_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int c = 0; c < COPIES; c++) begin
        select_q[o][c] <= grant[o];
      end
    end
    taken_q <= credit_taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      out_valid_q <= '0;
    end else begin
      valid_q <= grant_valid;
      out_valid_q <= valid_q;
    end
  end

  // Output muxes
  logic [3:0][DATA_W-1:0] switched;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int b = 0; b < DATA_W; b++) begin
        switched[o][b] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          switched[o][b] = switched[o][b] || (select_q[o][b / SLICE_W][i] && in_data[i][b]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    out_data <= switched;
    out_credit_taken <= taken_q;
  end

  assign out_valid = out_valid_q;
  assign pending = valid_q | out_valid_q;

endmodule
