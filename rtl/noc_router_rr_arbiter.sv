// Round-robin arbiter with a one-hot priority pointer
module noc_router_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  if (N == 1) begin : g_single
    assign grant = request;
  end else begin : g_round_robin
    logic [N-1:0] priority_q;

    // Request k wins when it is the first one at or after the pointer
    always_comb begin
      grant = '0;
      for (int k = 0; k < N; k++) begin
        for (int start = 0; start < N; start++) begin
          logic clear;
          clear = priority_q[start] && request[k];
          for (int step = 0; step < N; step++) begin
            if (step < (k - start + N) % N) begin
              clear = clear && !request[(start + step) % N];
            end
          end
          grant[k] = grant[k] || clear;
        end
      end
    end

    // The requester after the winner goes first next time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q <= N'(1);
      end else if (advance) begin
        priority_q <= {grant[N-2:0], grant[N-1]};
      end
    end
  end

endmodule
