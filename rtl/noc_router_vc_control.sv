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
  input  logic [LOCAL_VCS-1:0][3:0]        front_port,
  input  logic [LOCAL_VCS-1:0]             front_slot,
  input  logic [LOCAL_VCS-1:0][7:0]        front_popped,
  input  logic [LOCAL_VCS-1:0][7:0]        front_kept,
  input  logic [LOCAL_VCS-1:0]             valid_popped,
  input  logic [LOCAL_VCS-1:0]             valid_kept,
  input  logic [LOCAL_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_payload,

  input  logic                             fenced,
  input  logic                             down,

  input  logic [3:0][NUM_VCS-1:0]          out_busy,
  input  logic [3:0][NUM_VCS-1:0]          out_credit_ok,

  output logic [3:0]                       offer_port,
  output logic [NUM_VCS-1:0]               offer_vc,
  output logic                             offer_tail,
  input  logic                             granted,

  output logic [LOCAL_VCS-1:0]             pop,
  output logic [LOCAL_VCS-1:0]             pop_if_sent,
  output logic [LOCAL_VCS-1:0]             pop_if_idle,
  output logic [LOCAL_VCS-1:0]             sent_last,
  output logic [3:0]                       credit_wait,
  output logic [VC_ID_W+3+PAYLOAD_W-1:0]   xbar_data,
  output logic                             owns_any
);

  // Ownership runs from a forwarded head to its tail. A packet cut by a fence or a
  // neighbour reset stays cut after the fence lifts until its poisoned tail has gone,
  // and its remaining flits are then discarded as flits without a head.
  //
  // The state is kept twice, once for an idle VC and once for a granted one, and the
  // registered grant picks a copy in the next cycle. The grant then drives one flop per
  // VC instead of the wide state mux at the end of the allocation loop.
  localparam int S_OWNS = 0;
  localparam int S_CUT = 1;
  localparam int S_READY = 2;
  localparam int S_CLOSE = 3;
  localparam int S_OWN_PORT = 4;
  localparam int S_PORT = 8;
  localparam int STATE_W = 12;

  logic [LOCAL_VCS-1:0][1:0][STATE_W-1:0] state_q;
  logic [LOCAL_VCS-1:0][1:0]              pick_q;
  logic [LOCAL_VCS-1:0]                   sent_copy_q;

  logic [LOCAL_VCS-1:0]      owns;
  logic [LOCAL_VCS-1:0]      cut;
  logic [LOCAL_VCS-1:0]      ready;
  logic [LOCAL_VCS-1:0]      close;
  logic [LOCAL_VCS-1:0][3:0] own_port;
  logic [LOCAL_VCS-1:0][3:0] port;

  // Terms of the allocation loop, picked by a one-hot copy of the grant
  always_comb begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      logic [STATE_W-1:0] picked;
      picked = ({STATE_W{pick_q[v][0]}} & state_q[v][0]) | ({STATE_W{pick_q[v][1]}} & state_q[v][1]);
      owns[v] = picked[S_OWNS];
      ready[v] = picked[S_READY];
      close[v] = picked[S_CLOSE];
      port[v] = picked[S_PORT +: 4];
      cut[v] = state_q[v][sent_copy_q[v]][S_CUT];
      own_port[v] = state_q[v][sent_copy_q[v]][S_OWN_PORT +: 4];
    end
  end

  logic [LOCAL_VCS-1:0]      poison_want;
  logic [LOCAL_VCS-1:0]      normal_want;
  logic [LOCAL_VCS-1:0]      discard;
  logic [LOCAL_VCS-1:0]      eligible;
  logic [LOCAL_VCS-1:0]      stalled;
  logic [LOCAL_VCS-1:0]      offer;
  logic                      offer_head;

  // What each VC wants this cycle
  always_comb begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      logic [3:0] room;
      logic [3:0] short;
      poison_want[v] = close[v] || (owns[v] && (fenced || down));
      normal_want[v] = ready[v] && !fenced && !down;
      discard[v] = front_valid[v] && (fenced || down || (!owns[v] && (front_drop[v] || !front_head[v])));
      for (int o = 0; o < 4; o++) begin
        room[o] = port[v][o] && (owns[v] || !out_busy[o][v]) && out_credit_ok[o][v];
        short[o] = port[v][o] && (owns[v] || !out_busy[o][v]) && !out_credit_ok[o][v];
      end
      eligible[v] = (poison_want[v] || normal_want[v]) && (|room);
      stalled[v] = (poison_want[v] || normal_want[v]) && (|short);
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
    offer_port = '0;
    offer_vc = '0;
    offer_head = 1'b0;
    offer_tail = 1'b0;
    credit_wait = '0;
    for (int v = 0; v < LOCAL_VCS; v++) begin
      offer_vc[v] = offer[v];
      offer_port = offer_port | (offer[v] ? port[v] : 4'b0000);
      offer_head = offer_head || (offer[v] && !poison_want[v] && front_head[v]);
      offer_tail = offer_tail || (offer[v] && (poison_want[v] || front_tail[v]));
      credit_wait = credit_wait | (stalled[v] ? port[v] : 4'b0000);
    end
  end

  // A poisoned tail takes no entry, so only a real flit is popped
  always_comb begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      pop[v] = (granted && offer[v] && !poison_want[v]) || discard[v];
      pop_if_sent[v] = !poison_want[v];
      pop_if_idle[v] = discard[v];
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

  // Packet state for an idle VC (0) and a granted one (1)
  always_ff @(posedge clk) begin
    for (int v = 0; v < LOCAL_VCS; v++) begin
      logic [1:0]      owns_next;
      logic [1:0]      cut_next;
      logic [1:0][3:0] own_port_next;
      logic [1:0][7:0] front_next;
      logic [1:0]      valid_next;
      owns_next[0] = owns[v];
      owns_next[1] = !poison_want[v] && !front_tail[v];
      own_port_next[0] = own_port[v];
      own_port_next[1] = (!poison_want[v] && front_head[v]) ? front_port[v] : own_port[v];
      front_next[0] = discard[v] ? front_popped[v] : front_kept[v];
      front_next[1] = poison_want[v] ? front_kept[v] : front_popped[v];
      valid_next[0] = discard[v] ? valid_popped[v] : valid_kept[v];
      valid_next[1] = poison_want[v] ? valid_kept[v] : valid_popped[v];
      for (int k = 0; k < 2; k++) begin
        cut_next[k] = owns_next[k] && (cut[v] || fenced || down);
        if (!rst_n) begin
          state_q[v][k] <= '0;
        end else begin
          state_q[v][k][S_OWNS] <= owns_next[k];
          state_q[v][k][S_CUT] <= cut_next[k];
          state_q[v][k][S_READY] <= valid_next[k] && !front_next[k][3] && (front_next[k][0] != owns_next[k]);
          state_q[v][k][S_CLOSE] <= owns_next[k] && (cut_next[k] || (valid_next[k] && front_next[k][0]));
          state_q[v][k][S_OWN_PORT +: 4] <= own_port_next[k];
          state_q[v][k][S_PORT +: 4] <= owns_next[k] ? own_port_next[k] : front_next[k][7:4];
        end
      end
      if (!rst_n) begin
        pick_q[v] <= 2'b01;
        sent_copy_q[v] <= 1'b0;
      end else begin
        pick_q[v] <= (granted && offer[v]) ? 2'b10 : 2'b01;
        sent_copy_q[v] <= granted && offer[v];
      end
    end
  end

  assign sent_last = sent_copy_q;
  assign owns_any = |owns;

endmodule
