// Enables of the router's root clock gates, from one cycle of idle detection. A port
// stays clocked while it holds or expects a flit, and the switch while any port is.
module noc_router_clock_enable (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] arriving,
  input  logic [3:0] input_busy,
  input  logic [3:0] output_pending,

  output logic [3:0] port_enable,
  output logic       switch_enable
);

  logic [3:0] port_next;
  logic [3:0] port_enable_q;
  logic       switch_enable_q;

  assign port_next = arriving | input_busy | output_pending;

  // Every gate is open in reset, because the resets are synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q <= '1;
      switch_enable_q <= 1'b1;
    end else begin
      port_enable_q <= port_next;
      switch_enable_q <= |port_next;
    end
  end

  assign port_enable = port_enable_q;
  assign switch_enable = switch_enable_q;

endmodule
