// Output port of a head flit, one-hot, from the destination split into two one-hot halves
module noc_router_route_lookup
  import noc_pkg::*;
#(
  parameter logic [1:0] PORT = PORT_OUTER
)
(
  input  logic [127:0] route_table,
  input  logic         config_packet,
  input  logic [7:0]   dest_high,
  input  logic [7:0]   dest_low,
  output logic [3:0]   port,
  output logic         drop
);

  // Table entry compared per port, then an AND-OR over the two halves
  logic [3:0] table_port;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      table_port[p] = 1'b0;
      for (int h = 0; h < 8; h++) begin
        logic row;
        row = 1'b0;
        for (int l = 0; l < 8; l++) begin
          row = row || (dest_low[l] && (route_table[2 * (8 * h + l) +: 2] == 2'(p)));
        end
        table_port[p] = table_port[p] || (dest_high[h] && row);
      end
    end
  end

  // Configuration packets cross between the links and are dropped at the fabric and memory inputs
  if (PORT == PORT_OUTER) begin : g_outer
    assign port = config_packet ? 4'(1) << PORT_INNER : table_port;
    assign drop = 1'b0;
  end else if (PORT == PORT_INNER) begin : g_inner
    assign port = config_packet ? 4'(1) << PORT_OUTER : table_port;
    assign drop = 1'b0;
  end else begin : g_local
    assign port = table_port;
    assign drop = config_packet;
  end

endmodule
