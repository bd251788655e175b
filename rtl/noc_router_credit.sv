// Credit counters of one router output, with the receiver's up bit and the credit
// time-out for a link. Counters are reloaded at reset and whenever up rises.
module noc_router_credit #(
  parameter int NUM_VCS = 4,
  parameter int DEPTH = 16,
  parameter bit LINK = 1'b1
)
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NUM_VCS-1:0] credit_in,
  input  logic               up_in,

  input  logic [NUM_VCS-1:0] take,
  input  logic [NUM_VCS-1:0] refund,

  input  logic               fence,
  input  logic               waiting,
  input  logic [15:0]        credit_timeout,
  input  logic               timeout_tick,

  output logic [NUM_VCS-1:0] credit_ok,
  output logic               fenced,
  output logic               alloc_fenced,
  output logic               down
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Pin registers
  logic [NUM_VCS-1:0] credit_q;
  logic               up_q;
  logic               up_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_in;
    end
  end

  if (LINK) begin : g_up
    logic up_last_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_q <= 1'b0;
        up_last_q <= 1'b0;
      end else begin
        up_q <= up_in;
        up_last_q <= up_q;
      end
    end

    assign up_rise = up_q && !up_last_q;
  end else begin : g_no_up
    assign up_q = 1'b1;
    assign up_rise = 1'b0;
  end

  // Counters. The allocator reads a flop that is set while the counter is above zero
  // or the output is fenced, and sees the fence a cycle late like the credit it takes.
  logic [NUM_VCS-1:0][COUNT_W-1:0] count_q;
  logic [NUM_VCS-1:0]              credit_ok_q;

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic [COUNT_W:0] returned;
      returned = (COUNT_W + 1)'(count_q[v]) + (COUNT_W + 1)'(credit_q[v]) + (COUNT_W + 1)'(refund[v]);
      if (!rst_n || up_rise) begin
        count_q[v] <= COUNT_W'(DEPTH);
        credit_ok_q[v] <= 1'b1;
      end else begin
        count_q[v] <= take[v] ? COUNT_W'(returned - 1'b1) : COUNT_W'(returned);
        credit_ok_q[v] <= fenced || ((returned != '0) && !(take[v] && (returned == (COUNT_W + 1)'(1))));
      end
    end
  end

  // Credit time-out, counted down in steps of 16 cycles while a flit waits
  logic timeout_q;

  if (LINK) begin : g_timeout
    logic        waiting_q;
    logic [15:0] remaining_q;

    always_ff @(posedge clk) begin
      if (!rst_n || up_rise) begin
        waiting_q <= 1'b0;
        remaining_q <= '0;
        timeout_q <= 1'b0;
      end else begin
        waiting_q <= waiting;
        if (!waiting_q) begin
          remaining_q <= credit_timeout;
        end else if (timeout_tick) begin
          if (remaining_q == '0) begin
            timeout_q <= timeout_q || (credit_timeout != '0);
          end else begin
            remaining_q <= remaining_q - 1'b1;
          end
        end
      end
    end
  end else begin : g_no_timeout
    assign timeout_q = 1'b0;
  end

  assign fenced = fence || !up_q || timeout_q;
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

  assign alloc_fenced = fenced_q;
  assign credit_ok = credit_ok_q;

endmodule
