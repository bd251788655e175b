// Neighbour segment on one edge link
module noc_link_agent
  import noc_pkg::*;
  import noc_model_pkg::*;
  import noc_tb_pkg::*;
#(
  parameter int SIDE = 0
)
(
  input  logic               clk,

  // Toward the segment
  output logic               rx_valid,
  output logic [FLIT_W-1:0]  rx_flit,
  input  logic [NUM_VCS-1:0] rx_credit,
  input  logic               rx_up,

  // From the segment
  input  logic               tx_valid,
  input  logic [FLIT_W-1:0]  tx_flit,
  output logic [NUM_VCS-1:0] tx_credit,
  output logic               tx_up
);

  noc_neighbour agent = new(SIDE);

  initial begin
    rx_valid = 1'b0;
    rx_flit = '0;
    tx_credit = '0;
    tx_up = 1'b0;
  end

  always @(posedge clk) begin
    agent.step(rx_credit, rx_up, tx_valid, tx_flit, $realtime);
    rx_valid <= agent.rx_valid;
    rx_flit <= agent.rx_flit;
    tx_credit <= agent.tx_credit;
    tx_up <= agent.tx_up;
  end

endmodule
