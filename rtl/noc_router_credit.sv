// Credit counters of one router output, with the receiver's up bit (LINK) and the
// credit time-out (TIMEOUT). Counters hold at full depth while up is low. Only the
// outer and inner link outputs have a time-out: the memory output has the memory
// partition's up bit and waits for its credits for as long as the partition holds them.
module noc_router_credit #(
  parameter int NUM_VCS = 4,
  parameter int DEPTH = 16,
  parameter bit LINK = 1'b1,
  parameter bit TIMEOUT = 1'b1
)
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NUM_VCS-1:0] credit_in,
  input  logic               up_in,

  input  logic [NUM_VCS-1:0] take,
  input  logic [NUM_VCS-1:0] poison_take,
  input  logic [NUM_VCS-1:0] refund,
  input  logic               poison_block,

  input  logic               fence,
  input  logic               fence_written,
  input  logic               waiting,
  input  logic [15:0]        credit_timeout,
  input  logic               timeout_tick,

  output logic [NUM_VCS-1:0] credit_ok,
  output logic [NUM_VCS-1:0] credit_left,
  output logic               fenced,
  output logic               alloc_fenced,
  output logic               up,
  output logic               down
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Pin registers
  logic [NUM_VCS-1:0] credit_q;
  logic               up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_in;
    end
  end

  if (LINK) begin : g_up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_q <= 1'b0;
      end else begin
        up_q <= up_in;
      end
    end
  end else begin : g_no_up
    assign up_q = 1'b1;
  end

  // Credit time-out, counted down in steps of 16 cycles while a flit waits. Once
  // it fires it holds until FENCE is written or up falls.
  logic timeout_q;

  if (TIMEOUT) begin : g_timeout
    logic        waiting_q;
    logic [15:0] remaining_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !up_q) begin
        waiting_q <= 1'b0;
        remaining_q <= '0;
        timeout_q <= 1'b0;
      end else begin
        waiting_q <= waiting;
        if (fence_written) begin
          timeout_q <= 1'b0;
        end else if (waiting_q && timeout_tick && (remaining_q == '0)) begin
          timeout_q <= timeout_q || (credit_timeout != '0);
        end
        if (!waiting_q) begin
          remaining_q <= credit_timeout;
        end else if (timeout_tick && (remaining_q != '0)) begin
          remaining_q <= remaining_q - 1'b1;
        end
      end
    end
  end else begin : g_no_timeout
    assign timeout_q = 1'b0;
  end

  assign fenced = fence || !up_q || (timeout_q && !fence_written);
  assign up = up_q;
  assign down = !up_q;

  // The allocator takes no credit while it sees the output fenced
  logic fenced_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced_q <= 1'b0;
    end else begin
      fenced_q <= fenced;
    end
  end

  // Counters. The allocator's take arrives at the end of the allocation loop, so it is
  // registered on its own and subtracted in the next cycle, and the flag that the
  // allocator reads is picked by it from two values formed earlier.
  logic [NUM_VCS-1:0][COUNT_W-1:0] count_q;
  logic [NUM_VCS-1:0]              take_q;
  logic [NUM_VCS-1:0][COUNT_W-1:0] count;
  logic [NUM_VCS-1:0]              credit_ok_q;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      count[v] = count_q[v] - COUNT_W'(take_q[v]);
      credit_left[v] = count[v] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic [COUNT_W:0] returned;
      logic             ok_kept;
      logic             ok_taken;
      returned = (COUNT_W + 1)'(count[v]) + (COUNT_W + 1)'(credit_q[v]) + (COUNT_W + 1)'(refund[v]) - (COUNT_W + 1)'(poison_take[v]);
      ok_kept = fenced || (!poison_block && (returned != '0));
      ok_taken = fenced || (!poison_block && (returned > (COUNT_W + 1)'(1)));
      if (!rst_n || !up_q) begin
        count_q[v] <= COUNT_W'(DEPTH);
        take_q[v] <= 1'b0;
        credit_ok_q[v] <= 1'b1;
      end else begin
        count_q[v] <= COUNT_W'(returned);
        take_q[v] <= take[v];
        credit_ok_q[v] <= take[v] ? ok_taken : ok_kept;
      end
    end
  end

  assign alloc_fenced = fenced_q;
  assign credit_ok = credit_ok_q;

endmodule
