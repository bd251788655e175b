// Output port of a head flit
module noc_router_route_lookup
  import noc_pkg::*;
#(
  parameter logic [1:0] PORT = PORT_OUTER
)
(
  input  logic [127:0]         route_table,
  input  logic                 head,
  input  logic [PAYLOAD_W-1:0] payload,
  output logic [1:0]           route,
  output logic                 drop
);

  logic [NODE_W-1:0] dest;
  logic              config_packet;
  logic [1:0]        table_route;

  assign dest = payload[H_DEST_HI:H_DEST_LO];
  assign config_packet = head && (payload[H_OP_HI:H_OP_LO] == OP_CONFIG);
  assign table_route = route_table[2*dest +: 2];

  // Configuration packets cross between the links and are dropped at the fabric and memory inputs
  if (PORT == PORT_OUTER) begin : g_outer
    assign route = config_packet ? PORT_INNER : table_route;
    assign drop = 1'b0;
  end else if (PORT == PORT_INNER) begin : g_inner
    assign route = config_packet ? PORT_OUTER : table_route;
    assign drop = 1'b0;
  end else begin : g_local
    assign route = table_route;
    assign drop = config_packet;
  end

endmodule
