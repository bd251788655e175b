// Router output: drops what a fence or a missing credit forbids, and registers the
// flit at the pin. A dropped flit that had taken a credit gives it back.
module noc_router_output
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst_n,

  input  logic                               in_valid,
  input  logic [VC_ID_W+3+PAYLOAD_W-1:0]     in_data,
  input  logic                               in_credit_taken,
  input  logic                               fenced,

  output logic                               tx_valid,
  output logic [FLIT_W-1:0]                  tx_flit,
  output logic [NUM_VCS-1:0]                 refund
);

  localparam int X_POISON = PAYLOAD_W;
  localparam int X_TAIL = PAYLOAD_W + 1;
  localparam int X_HEAD = PAYLOAD_W + 2;
  localparam int X_VC = PAYLOAD_W + 3;

  logic [VC_ID_W-1:0] vc;
  logic [NUM_VCS-1:0] vc_select;
  logic [NUM_VCS-1:0] dropping_q;
  logic               drop;

  assign vc = in_data[X_VC +: VC_ID_W];

  // Once a flit of a packet is dropped, the rest of it goes too
  always_comb begin
    drop = fenced || !in_credit_taken;
    for (int v = 0; v < NUM_VCS; v++) begin
      vc_select[v] = in_valid && (vc == VC_ID_W'(v));
      drop = drop || (vc_select[v] && dropping_q[v]);
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      refund[v] = vc_select[v] && drop && in_credit_taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!rst_n) begin
        dropping_q[v] <= 1'b0;
      end else if (vc_select[v]) begin
        dropping_q[v] <= drop && !in_data[X_TAIL];
      end
    end
  end

  // Pin register
  logic                                tx_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0]      tx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= in_valid && !drop;
    end
  end

  always_ff @(posedge gated_clk) begin
    tx_data_q <= in_data;
  end

  assign tx_valid = tx_valid_q;
  assign tx_flit = {tx_data_q[X_VC +: VC_ID_W], tx_data_q[X_HEAD], tx_data_q[X_TAIL], tx_data_q[X_POISON], {(F_POISON - PAYLOAD_W){1'b0}}, tx_data_q[PAYLOAD_W-1:0]};

endmodule
