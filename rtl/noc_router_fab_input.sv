// Router input from the fabric adapter: a valid/ready register, route lookup and a
// two-flit stage for each request VC. The adapter sends requests only.
module noc_router_fab_input
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clock_enable,

  input  logic                            req_valid,
  input  logic [FLIT_W-1:0]               req_flit,
  output logic                            req_ready,

  input  logic                            fenced,
  input  logic [127:0]                    route_table,

  input  logic [3:0][NUM_VCS-1:0]         out_busy,
  input  logic [3:0][NUM_VCS-1:0]         out_credit_ok,
  output logic                            offer_valid,
  output logic [3:0]                      offer_port,
  output logic [NUM_VCS-1:0]              offer_vc,
  output logic                            offer_head,
  output logic                            offer_tail,
  input  logic                            granted,
  output logic [3:0]                      credit_wait,
  output logic [VC_ID_W+3+PAYLOAD_W-1:0]  xbar_data,
  output logic                            busy
);

  localparam int REQ_VCS = (NUM_VCS / 2 > 0) ? NUM_VCS / 2 : 1;
  localparam int ENTRY_W = PAYLOAD_W + 6;
  localparam int E_HEAD = PAYLOAD_W;
  localparam int E_TAIL = PAYLOAD_W + 1;
  localparam int E_POISON = PAYLOAD_W + 2;
  localparam int E_DROP = PAYLOAD_W + 3;
  localparam int E_ROUTE = PAYLOAD_W + 4;

  // Input register
  logic                           in_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0] in_flit_q;
  logic [VC_ID_W-1:0]             in_vc;
  logic                           in_vc_ok;
  logic                           move;
  logic [REQ_VCS-1:0]             fill;

  logic [REQ_VCS-1:0][1:0][ENTRY_W-1:0] slot_q;
  logic [REQ_VCS-1:0]                   slot_rptr_q;
  logic [REQ_VCS-1:0]                   slot_wptr_q;
  logic [REQ_VCS-1:0][1:0]              slot_count_q;
  logic [REQ_VCS-1:0]                   pop;

  assign in_vc = in_flit_q[PAYLOAD_W+3 +: VC_ID_W];
  assign in_vc_ok = 32'(in_vc) < REQ_VCS;

  // A flit on a response VC has no stage and is dropped on the way in
  always_comb begin
    move = in_valid_q && !in_vc_ok;
    for (int v = 0; v < REQ_VCS; v++) begin
      fill[v] = in_valid_q && (in_vc == VC_ID_W'(v)) && (slot_count_q[v] != 2'd2);
      move = move || fill[v];
    end
  end

  // Ready only while clocked, because the register sits behind the port gate
  assign req_ready = clock_enable && (!in_valid_q || move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else if (req_ready) begin
      in_valid_q <= req_valid;
    end else if (move) begin
      in_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_ready && req_valid) begin
      in_flit_q <= {req_flit[F_VC_HI:F_POISON], req_flit[PAYLOAD_W-1:0]};
    end
  end

  // Route lookup
  logic [1:0]         in_route;
  logic               in_drop;
  logic [ENTRY_W-1:0] in_entry;

  noc_router_route_lookup #(
    .PORT (PORT_FAB)
  ) u_route (
    .route_table (route_table),
    .head        (in_flit_q[PAYLOAD_W+2]),
    .payload     (in_flit_q[PAYLOAD_W-1:0]),
    .route       (in_route),
    .drop        (in_drop)
  );

  assign in_entry = {in_route, in_drop, in_flit_q[PAYLOAD_W], in_flit_q[PAYLOAD_W+1], in_flit_q[PAYLOAD_W+2], in_flit_q[PAYLOAD_W-1:0]};

  // Front stage
  always_ff @(posedge clk) begin
    for (int v = 0; v < REQ_VCS; v++) begin
      if (!rst_n) begin
        slot_rptr_q[v] <= 1'b0;
        slot_wptr_q[v] <= 1'b0;
        slot_count_q[v] <= '0;
      end else begin
        slot_wptr_q[v] <= slot_wptr_q[v] ^ fill[v];
        slot_rptr_q[v] <= slot_rptr_q[v] ^ pop[v];
        if (pop[v] && !fill[v]) begin
          slot_count_q[v] <= slot_count_q[v] - 1'b1;
        end else if (fill[v] && !pop[v]) begin
          slot_count_q[v] <= slot_count_q[v] + 1'b1;
        end
      end
      if (fill[v]) begin
        slot_q[v][slot_wptr_q[v]] <= in_entry;
      end
    end
  end

  logic [REQ_VCS-1:0]                front_valid;
  logic [REQ_VCS-1:0]                front_head;
  logic [REQ_VCS-1:0]                front_tail;
  logic [REQ_VCS-1:0]                front_poison;
  logic [REQ_VCS-1:0]                front_drop;
  logic [REQ_VCS-1:0][1:0]           front_route;
  logic [REQ_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_payload;
  logic [REQ_VCS-1:0]                queue_empty;
  logic                              owns_any;

  always_comb begin
    for (int v = 0; v < REQ_VCS; v++) begin
      logic [ENTRY_W-1:0] front;
      front = slot_q[v][slot_rptr_q[v]];
      front_valid[v] = slot_count_q[v] != '0;
      front_head[v] = front[E_HEAD];
      front_tail[v] = front[E_TAIL];
      front_poison[v] = front[E_POISON];
      front_drop[v] = front[E_DROP];
      front_route[v] = front[E_ROUTE +: 2];
      slot_payload[v][0] = slot_q[v][0][PAYLOAD_W-1:0];
      slot_payload[v][1] = slot_q[v][1][PAYLOAD_W-1:0];
      queue_empty[v] = (slot_count_q[v] == '0) && !(in_valid_q && (in_vc == VC_ID_W'(v)));
    end
  end

  noc_router_vc_control #(
    .NUM_VCS   (NUM_VCS),
    .LOCAL_VCS (REQ_VCS)
  ) u_vc_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .front_valid   (front_valid),
    .front_head    (front_head),
    .front_tail    (front_tail),
    .front_poison  (front_poison),
    .front_drop    (front_drop),
    .front_route   (front_route),
    .front_slot    (slot_rptr_q),
    .slot_payload  (slot_payload),
    .queue_empty   (queue_empty),
    .fenced        (fenced),
    .down          (1'b0),
    .out_busy      (out_busy),
    .out_credit_ok (out_credit_ok),
    .offer_valid   (offer_valid),
    .offer_port    (offer_port),
    .offer_vc      (offer_vc),
    .offer_head    (offer_head),
    .offer_tail    (offer_tail),
    .granted       (granted),
    .pop           (pop),
    .credit_wait   (credit_wait),
    .xbar_data     (xbar_data),
    .owns_any      (owns_any)
  );

  always_comb begin
    busy = in_valid_q || owns_any;
    for (int v = 0; v < REQ_VCS; v++) begin
      busy = busy || (slot_count_q[v] != '0);
    end
  end

endmodule
