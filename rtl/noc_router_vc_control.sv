// Packet state of one router input and its side of the switch allocator. Each VC
// looks at the flit at the front of its queue and offers it, discards it, or first
// closes an open packet with a poisoned tail. One VC a cycle is offered by round
// robin, and the crossbar reads the offered flit in the next cycle if it wins.
module noc_router_vc_control
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter int LOCAL_VCS = 4
)
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [LOCAL_VCS-1:0]             front_valid,
  input  logic [LOCAL_VCS-1:0]             front_head,
  input  logic [LOCAL_VCS-1:0]             front_tail,
  input  logic [LOCAL_VCS-1:0]             front_poison,
  input  logic [LOCAL_VCS-1:0]             front_drop,
  input  logic [LOCAL_VCS-1:0][1:0]        front_route,
  input  logic [LOCAL_VCS-1:0]             front_slot,
  input  logic [LOCAL_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_payload,
  input  logic [LOCAL_VCS-1:0]             queue_empty,

  input  logic                             fenced,
  input  logic                             down,

  input  logic [3:0][NUM_VCS-1:0]          out_busy,
  input  logic [3:0][NUM_VCS-1:0]          out_credit_ok,

  output logic                             offer_valid,
  output logic [3:0]                       offer_port,
  output logic [NUM_VCS-1:0]               offer_vc,
  output logic                             offer_head,
  output logic                             offer_tail,
  input  logic                             granted,

  output logic [LOCAL_VCS-1:0]             pop,
  output logic [3:0]                       credit_wait,
  output logic [VC_ID_W+3+PAYLOAD_W-1:0]   xbar_data,
  output logic                             owns_any
);

  logic [LOCAL_VCS-1:0]      owns_q;
  logic [LOCAL_VCS-1:0][1:0] own_port_q;
  logic [LOCAL_VCS-1:0]      closing_q;

  logic [LOCAL_VCS-1:0]      poison_want;
  logic [LOCAL_VCS-1:0]      normal_want;
  logic [LOCAL_VCS-1:0]      discard;
  logic [LOCAL_VCS-1:0]      eligible;
  logic [LOCAL_VCS-1:0]      stalled;
  logic [LOCAL_VCS-1:0][1:0] port;
  logic [LOCAL_VCS-1:0]      offer;

  // What each VC wants this cycle
  always_comb begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      logic owner_ok;
      port[v] = owns_q[v] ? own_port_q[v] : front_route[v];
      poison_want[v] = owns_q[v] && (fenced || (front_valid[v] && front_head[v]) || (closing_q[v] && queue_empty[v]));
      normal_want[v] = !fenced && front_valid[v] && !front_drop[v] && (front_head[v] != owns_q[v]);
      discard[v] = front_valid[v] && (fenced || (!owns_q[v] && (front_drop[v] || !front_head[v])));
      owner_ok = owns_q[v] || !out_busy[port[v]][v];
      eligible[v] = (poison_want[v] || normal_want[v]) && owner_ok && out_credit_ok[port[v]][v];
      stalled[v] = (poison_want[v] || normal_want[v]) && owner_ok && !out_credit_ok[port[v]][v];
    end
  end

  // Input side of the allocator
  noc_router_rr_arbiter #(
    .N (LOCAL_VCS)
  ) u_vc_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (granted),
    .grant   (offer)
  );

  // Offer to the output arbiters
  always_comb begin
    offer_valid = |eligible;
    offer_port = '0;
    offer_vc = '0;
    offer_head = 1'b0;
    offer_tail = 1'b0;
    credit_wait = '0;
    for (int v = 0; v < LOCAL_VCS; v++) begin
      offer_vc[v] = offer[v];
      offer_port[port[v]] = offer_port[port[v]] || offer[v];
      offer_head = offer_head || (offer[v] && !poison_want[v] && front_head[v]);
      offer_tail = offer_tail || (offer[v] && (poison_want[v] || front_tail[v]));
      credit_wait[port[v]] = credit_wait[port[v]] || stalled[v];
    end
  end

  // A poisoned tail takes no entry, so only a real flit is popped
  always_comb begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      pop[v] = (granted && offer[v] && !poison_want[v]) || discard[v];
    end
  end

  // Offered flit for the crossbar. Its control bits are registered, and the payload
  // is read from the flops in the next cycle through registered selects, which is safe
  // because a slot is never refilled in the cycle it is popped. Each select is copied
  // per quarter of the payload.
  localparam int COPIES = 4;
  localparam int SLICE_W = PAYLOAD_W / COPIES;

  logic [VC_ID_W-1:0]                             offer_index;
  logic                                           offer_poison;
  logic [VC_ID_W+2:0]                             control_q;
  logic [COPIES-1:0][LOCAL_VCS-1:0][1:0]          select_q;
  logic [PAYLOAD_W-1:0]                           payload;

  always_comb begin
    offer_index = '0;
    offer_poison = 1'b0;
    for (int v = 0; v < LOCAL_VCS; v++) begin
      if (offer[v]) begin
        offer_index = offer_index | VC_ID_W'(v);
      end
      offer_poison = offer_poison || (offer[v] && (poison_want[v] || front_poison[v]));
    end
  end

  always_ff @(posedge clk) begin
    control_q <= {offer_index, offer_head, offer_tail, offer_poison};
    for (int c = 0; c < COPIES; c++) begin
      for (int v = 0; v < LOCAL_VCS; v++) begin
        for (int k = 0; k < 2; k++) begin
          select_q[c][v][k] <= offer[v] && !poison_want[v] && (front_slot[v] == 1'(k));
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < PAYLOAD_W; b++) begin
      payload[b] = 1'b0;
      for (int v = 0; v < LOCAL_VCS; v++) begin
        for (int k = 0; k < 2; k++) begin
          payload[b] = payload[b] || (select_q[b / SLICE_W][v][k] && slot_payload[v][k][b]);
        end
      end
    end
  end

  assign xbar_data = {control_q, payload};

  // Packet state: a VC owns its output VC from a forwarded head to its tail
  always_ff @(posedge clk) begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      logic sent;
      logic sent_head;
      sent = granted && offer[v];
      sent_head = sent && !poison_want[v] && front_head[v];
      if (!rst_n) begin
        owns_q[v] <= 1'b0;
        closing_q[v] <= 1'b0;
      end else begin
        if (sent) begin
          owns_q[v] <= !poison_want[v] && !front_tail[v];
        end
        closing_q[v] <= down || (closing_q[v] && !(sent && (poison_want[v] || front_head[v])) && !(!owns_q[v] && queue_empty[v]));
      end
      if (sent_head) begin
        own_port_q[v] <= front_route[v];
      end
    end
  end

  assign owns_any = |owns_q;

endmodule
