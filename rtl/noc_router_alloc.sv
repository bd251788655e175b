// Output side of the separable switch allocator. Every input has already picked one
// VC, and each output grants one of the inputs that offer to it by round robin. The
// same cycle updates output VC ownership and takes the credit, so a VC can win again
// in the next cycle. A fenced output takes no credit, and its flits are dropped later.
module noc_router_alloc
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0][3:0]         offer_port,
  input  logic [3:0][NUM_VCS-1:0] offer_vc,
  input  logic [3:0]              offer_tail,
  input  logic [3:0]              output_fenced,

  output logic [3:0]              granted,
  output logic [3:0][3:0]         grant,
  output logic [3:0]              grant_valid,
  output logic [3:0]              credit_taken,
  output logic [3:0][NUM_VCS-1:0] credit_take,
  output logic [3:0][NUM_VCS-1:0] out_busy
);

  // One arbiter per output, indexed [output][input]
  logic [3:0][3:0] request;

  for (genvar o = 0; o < 4; o++) begin : g_output
    for (genvar i = 0; i < 4; i++) begin : g_request
      assign request[o][i] = offer_port[i][o];
    end

    noc_router_rr_arbiter #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[o]),
      .advance (|request[o]),
      .grant   (grant[o])
    );
  end

  // Granted flit at each output
  logic [3:0][NUM_VCS-1:0] grant_vc;
  logic [3:0]              grant_tail;

  always_comb begin
    granted = '0;
    for (int o = 0; o < 4; o++) begin
      grant_vc[o] = '0;
      grant_tail[o] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        granted[i] = granted[i] || grant[o][i];
        if (grant[o][i]) begin
          grant_vc[o] = grant_vc[o] | offer_vc[i];
          grant_tail[o] = grant_tail[o] || offer_tail[i];
        end
      end
      grant_valid[o] = |request[o];
      credit_taken[o] = !output_fenced[o];
      credit_take[o] = output_fenced[o] ? '0 : grant_vc[o];
    end
  end

  // Output VC ownership from head to tail. Only a head is offered to a free output
  // VC, and only its owner offers a data flit or a poisoned tail. A granted flit
  // therefore leaves the VC busy unless it is a tail.
  logic [3:0][NUM_VCS-1:0] busy_q;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!rst_n) begin
          busy_q[o][v] <= 1'b0;
        end else if (grant_vc[o][v]) begin
          busy_q[o][v] <= !grant_tail[o];
        end
      end
    end
  end

  assign out_busy = busy_q;

endmodule
