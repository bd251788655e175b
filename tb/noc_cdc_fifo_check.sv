// Bound into every two-clock FIFO of the design by the review runs: each entry that the read
// side takes must have been written since that slot was last read. A pointer that jumps at
// a reset of one side while the other side still runs lets the read side take a slot again.
module noc_cdc_fifo_check #(
  parameter int ADDR_W = 3
) (
  input logic              wclk,
  input logic              w_valid,
  input logic              w_ready,
  input logic [ADDR_W:0]   wptr_bin,
  input logic              rclk,
  input logic              rrst_n,
  input logic              r_valid,
  input logic              r_ready,
  input logic [ADDR_W:0]   rptr_bin
);
  import noc_model_pkg::fail;

  localparam int DEPTH = 1 << ADDR_W;

  bit unread[DEPTH];

  always @(posedge wclk) begin
    if (w_valid === 1'b1 && w_ready === 1'b1) unread[wptr_bin[ADDR_W-1:0]] <= 1'b1;
  end

  always @(posedge rclk) begin
    if (rrst_n === 1'b1 && r_valid === 1'b1 && r_ready === 1'b1) begin
      if (!unread[rptr_bin[ADDR_W-1:0]])
        fail($sformatf("%m: the read side took slot %0d, which holds no entry written since it was last read",
                       rptr_bin[ADDR_W-1:0]));
      unread[rptr_bin[ADDR_W-1:0]] <= 1'b0;
    end
  end

endmodule

bind noc_cdc_fifo noc_cdc_fifo_check #(.ADDR_W(ADDR_W)) u_review_check (.*);
