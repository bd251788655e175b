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
  output logic [3:0]                      offer_port,
  output logic [NUM_VCS-1:0]              offer_vc,
  output logic                            offer_tail,
  input  logic                            granted,
  output logic [3:0]                      credit_wait,
  output logic [VC_ID_W+3+PAYLOAD_W-1:0]  xbar_data,
  output logic                            busy
);

  localparam int REQ_VCS = (NUM_VCS / 2 > 0) ? NUM_VCS / 2 : 1;
  localparam int CONTROL_W = 8;
  localparam int E_HEAD = 0;
  localparam int E_TAIL = 1;
  localparam int E_POISON = 2;
  localparam int E_DROP = 3;
  localparam int E_PORT = 4;

  // Input register
  logic                           in_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0] in_flit_q;
  logic [7:0]                     dest_high_q;
  logic [7:0]                     dest_low_q;
  logic                           config_q;
  logic [VC_ID_W-1:0]             in_vc;
  logic                           in_vc_ok;
  logic                           move;
  logic [REQ_VCS-1:0]             fill;

  logic [REQ_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_q;
  logic [REQ_VCS-1:0][CONTROL_W-1:0]      second_q;
  logic [REQ_VCS-1:0]                     slot_wptr_q;
  logic [REQ_VCS-1:0]                     pop;
  logic [REQ_VCS-1:0]                     pop_if_sent;
  logic [REQ_VCS-1:0]                     pop_if_idle;
  logic [REQ_VCS-1:0]                     sent_last;

  // Control bits of the front flit for an idle VC (0) and a granted one (1)
  logic [REQ_VCS-1:0][1:0][CONTROL_W-1:0] front_q;
  logic [REQ_VCS-1:0][CONTROL_W-1:0]      front;
  logic [REQ_VCS-1:0][1:0]                slot_count_q;
  logic [REQ_VCS-1:0]                     slot_rptr_q;

  always_comb begin
    for (int v = 0; v < REQ_VCS; v++) begin
      front[v] = front_q[v][sent_last[v]];
    end
  end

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
      dest_high_q <= 8'(1) << req_flit[H_DEST_HI -: 3];
      dest_low_q <= 8'(1) << req_flit[H_DEST_LO +: 3];
      config_q <= req_flit[F_HEAD] && (req_flit[H_OP_HI:H_OP_LO] == OP_CONFIG);
    end
  end

  // Route lookup
  logic [3:0]           in_port;
  logic                 in_drop;
  logic [CONTROL_W-1:0] in_control;

  noc_router_route_lookup #(
    .PORT (PORT_FAB)
  ) u_route (
    .route_table   (route_table),
    .config_packet (config_q),
    .dest_high     (dest_high_q),
    .dest_low      (dest_low_q),
    .port          (in_port),
    .drop          (in_drop)
  );

  assign in_control = {in_port, in_drop, in_flit_q[PAYLOAD_W], in_flit_q[PAYLOAD_W+1], in_flit_q[PAYLOAD_W+2]};

  // Front stage, with the control bits of the front flit in their own register
  logic [REQ_VCS-1:0][1:0] count_kept;
  logic [REQ_VCS-1:0][1:0] count_popped;
  logic [REQ_VCS-1:0]      valid_kept;
  logic [REQ_VCS-1:0]      valid_popped;

  always_comb begin
    for (int v = 0; v < REQ_VCS; v++) begin
      count_kept[v] = !rst_n ? 2'd0 : slot_count_q[v] + 2'(fill[v]);
      count_popped[v] = !rst_n ? 2'd0 : slot_count_q[v] + 2'(fill[v]) - 2'd1;
      valid_kept[v] = count_kept[v] != '0;
      valid_popped[v] = count_popped[v] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < REQ_VCS; v++) begin
      slot_wptr_q[v] <= rst_n && (slot_wptr_q[v] ^ fill[v]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < REQ_VCS; v++) begin
      if (fill[v]) begin
        slot_q[v][slot_wptr_q[v]] <= in_flit_q[PAYLOAD_W-1:0];
      end
    end
  end

  logic [REQ_VCS-1:0][CONTROL_W-1:0] front_popped;
  logic [REQ_VCS-1:0][CONTROL_W-1:0] front_kept;

  always_comb begin
    for (int v = 0; v < REQ_VCS; v++) begin
      front_popped[v] = (slot_count_q[v] == 2'd2) ? second_q[v] : in_control;
      front_kept[v] = (slot_count_q[v] == '0) ? in_control : front[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < REQ_VCS; v++) begin
      if (fill[v] && (slot_count_q[v] == 2'd1)) begin
        second_q[v] <= in_control;
      end
      slot_count_q[v] <= pop[v] ? count_popped[v] : count_kept[v];
      slot_rptr_q[v] <= rst_n && (slot_rptr_q[v] ^ pop[v]);
      front_q[v][0] <= pop_if_idle[v] ? front_popped[v] : front_kept[v];
      front_q[v][1] <= pop_if_sent[v] ? front_popped[v] : front_kept[v];
    end
  end

  logic [REQ_VCS-1:0]                front_valid;
  logic [REQ_VCS-1:0]                front_head;
  logic [REQ_VCS-1:0]                front_tail;
  logic [REQ_VCS-1:0]                front_poison;
  logic [REQ_VCS-1:0]                front_drop;
  logic [REQ_VCS-1:0][3:0]           front_port;
  logic                              owns_any;

  always_comb begin
    for (int v = 0; v < REQ_VCS; v++) begin
      front_valid[v] = slot_count_q[v] != '0;
      front_head[v] = front[v][E_HEAD];
      front_tail[v] = front[v][E_TAIL];
      front_poison[v] = front[v][E_POISON];
      front_drop[v] = front[v][E_DROP];
      front_port[v] = front[v][E_PORT +: 4];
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
    .front_port    (front_port),
    .front_slot    (slot_rptr_q),
    .front_popped  (front_popped),
    .front_kept    (front_kept),
    .valid_popped  (valid_popped),
    .valid_kept    (valid_kept),
    .slot_payload  (slot_q),
    .fenced        (fenced),
    .down          (1'b0),
    .out_busy      (out_busy),
    .out_credit_ok (out_credit_ok),
    .offer_port    (offer_port),
    .offer_vc      (offer_vc),
    .offer_tail    (offer_tail),
    .granted       (granted),
    .pop           (pop),
    .pop_if_sent   (pop_if_sent),
    .pop_if_idle   (pop_if_idle),
    .sent_last     (sent_last),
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
