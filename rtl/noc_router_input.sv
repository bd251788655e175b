// Router input for a link or the memory port. Flits are registered at the pin, routed
// and queued per VC in three macros, and the first two flits of each VC sit in flops,
// which a flit enters directly when its VC has nothing in the macros. Reads are issued
// a cycle ahead, assuming while a VC drains at full rate that its front flit leaves in
// the same cycle. A read that lands on a full VC is dropped and issued again.
module noc_router_input
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter logic [1:0] PORT = PORT_OUTER
)
(
  input  logic                            clk,
  input  logic                            gated_clk,
  input  logic                            rst_n,

  input  logic                            rx_valid,
  input  logic [FLIT_W-1:0]               rx_flit,
  output logic [NUM_VCS-1:0]              rx_credit,
  output logic                            rx_up,

  input  logic                            fenced,
  input  logic                            down,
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

  localparam int DEPTH = 64 / NUM_VCS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = PAYLOAD_W + 6;
  localparam int E_HEAD = PAYLOAD_W;
  localparam int E_TAIL = PAYLOAD_W + 1;
  localparam int E_POISON = PAYLOAD_W + 2;
  localparam int E_DROP = PAYLOAD_W + 3;
  localparam int E_ROUTE = PAYLOAD_W + 4;

  // Input register on the free-running clock, so a flit is taken with every gate off
  logic                           in_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0] in_flit_q;
  logic                           up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      up_q <= 1'b0;
    end else begin
      in_valid_q <= rx_valid;
      up_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_flit_q <= {rx_flit[F_VC_HI:F_POISON], rx_flit[PAYLOAD_W-1:0]};
  end

  assign rx_up = up_q;

  // Route lookup
  logic [1:0]         in_route;
  logic               in_drop;
  logic [VC_ID_W-1:0] in_vc;
  logic               in_head;
  logic [ENTRY_W-1:0] in_entry;

  assign in_head = in_flit_q[PAYLOAD_W+2];

  noc_router_route_lookup #(
    .PORT (PORT)
  ) u_route (
    .route_table (route_table),
    .head        (in_head),
    .payload     (in_flit_q[PAYLOAD_W-1:0]),
    .route       (in_route),
    .drop        (in_drop)
  );

  assign in_vc = in_flit_q[PAYLOAD_W+3 +: VC_ID_W];
  assign in_entry = {in_route, in_drop, in_flit_q[PAYLOAD_W], in_flit_q[PAYLOAD_W+1], in_head, in_flit_q[PAYLOAD_W-1:0]};

  // Queue state
  logic [NUM_VCS-1:0][1:0][ENTRY_W-1:0] slot_q;
  logic [NUM_VCS-1:0]                   slot_rptr_q;
  logic [NUM_VCS-1:0]                   slot_wptr_q;
  logic [NUM_VCS-1:0][1:0]              slot_count_q;
  logic [NUM_VCS-1:0][PTR_W-1:0]        macro_wptr_q;
  logic [NUM_VCS-1:0][PTR_W-1:0]        macro_rptr_q;
  logic [NUM_VCS-1:0][COUNT_W-1:0]      macro_count_q;
  logic                                 landing_q;
  logic [NUM_VCS-1:0]                   landing_vc_q;
  logic [NUM_VCS-1:0]                   streaming_q;

  logic [NUM_VCS-1:0]            arrive;
  logic [NUM_VCS-1:0]            absorb;
  logic                          absorb_any;
  logic [NUM_VCS-1:0]            bypass;
  logic [NUM_VCS-1:0]            macro_write;
  logic [NUM_VCS-1:0]            fill;
  logic [NUM_VCS-1:0]            read_want;
  logic [NUM_VCS-1:0]            read_grant;
  logic [NUM_VCS-1:0][PTR_W-1:0] read_ptr;
  logic [NUM_VCS-1:0]            pop;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    next_ptr = (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Where each flit goes this cycle
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      arrive[v] = in_valid_q && (in_vc == VC_ID_W'(v));
      absorb[v] = landing_q && landing_vc_q[v] && (slot_count_q[v] != 2'd2);
    end
    absorb_any = |absorb;
    for (int v = 0; v < NUM_VCS; v++) begin
      bypass[v] = arrive[v] && (macro_count_q[v] == '0) && (slot_count_q[v] != 2'd2) && !absorb_any;
      macro_write[v] = arrive[v] && !bypass[v];
      fill[v] = bypass[v] || absorb[v];
      read_want[v] = (macro_count_q[v] > COUNT_W'(absorb[v])) && ((slot_count_q[v] == '0) || ((slot_count_q[v] == 2'd1) && (!absorb[v] || streaming_q[v])));
      read_ptr[v] = absorb[v] ? next_ptr(macro_rptr_q[v]) : macro_rptr_q[v];
    end
  end

  // Macro read arbitration
  noc_router_rr_arbiter #(
    .N (NUM_VCS)
  ) u_read_arbiter (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .request (read_want),
    .advance (|read_want),
    .grant   (read_grant)
  );

  // Macros, 64 entries of 192 bits with a fixed region per VC
  logic [5:0]  waddr;
  logic [5:0]  raddr;
  logic [63:0] rdata [3];

  always_comb begin
    waddr = '0;
    raddr = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (arrive[v]) begin
        waddr = waddr | 6'(v * DEPTH + int'(macro_wptr_q[v]));
      end
      if (read_grant[v]) begin
        raddr = raddr | 6'(v * DEPTH + int'(read_ptr[v]));
      end
    end
  end

  sram_64x64 u_buffer_0 (
    .wclk  (gated_clk),
    .we    (|macro_write),
    .waddr (waddr),
    .wdata (in_entry[63:0]),
    .rclk  (gated_clk),
    .re    (|read_want),
    .raddr (raddr),
    .rdata (rdata[0])
  );

  sram_64x64 u_buffer_1 (
    .wclk  (gated_clk),
    .we    (|macro_write),
    .waddr (waddr),
    .wdata (in_entry[127:64]),
    .rclk  (gated_clk),
    .re    (|read_want),
    .raddr (raddr),
    .rdata (rdata[1])
  );

  sram_64x64 u_buffer_2 (
    .wclk  (gated_clk),
    .we    (|macro_write),
    .waddr (waddr),
    .wdata ({{(192 - ENTRY_W){1'b0}}, in_entry[ENTRY_W-1:128]}),
    .rclk  (gated_clk),
    .re    (|read_want),
    .raddr (raddr),
    .rdata (rdata[2])
  );

  logic [ENTRY_W-1:0] rdata_entry;
  logic [ENTRY_W-1:0] fill_entry;

  assign rdata_entry = {rdata[2][ENTRY_W-129:0], rdata[1], rdata[0]};
  assign fill_entry = absorb_any ? rdata_entry : in_entry;

  // Front stage and macro pointers. While the neighbour is down the queues are
  // emptied every cycle, because its counters come back full when it leaves reset.
  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!rst_n || down) begin
        slot_rptr_q[v] <= 1'b0;
        slot_wptr_q[v] <= 1'b0;
        slot_count_q[v] <= '0;
        macro_wptr_q[v] <= '0;
        macro_rptr_q[v] <= '0;
        macro_count_q[v] <= '0;
      end else begin
        slot_wptr_q[v] <= slot_wptr_q[v] ^ fill[v];
        slot_rptr_q[v] <= slot_rptr_q[v] ^ pop[v];
        if (pop[v] && !fill[v]) begin
          slot_count_q[v] <= slot_count_q[v] - 1'b1;
        end else if (fill[v] && !pop[v]) begin
          slot_count_q[v] <= slot_count_q[v] + 1'b1;
        end
        if (macro_write[v]) begin
          macro_wptr_q[v] <= next_ptr(macro_wptr_q[v]);
        end
        if (absorb[v]) begin
          macro_rptr_q[v] <= next_ptr(macro_rptr_q[v]);
        end
        macro_count_q[v] <= macro_count_q[v] + COUNT_W'(macro_write[v]) - COUNT_W'(absorb[v]);
      end
      if (fill[v]) begin
        slot_q[v][slot_wptr_q[v]] <= fill_entry;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || down) begin
      landing_q <= 1'b0;
      landing_vc_q <= '0;
      streaming_q <= '0;
    end else begin
      landing_q <= |read_want;
      landing_vc_q <= read_grant;
      for (int v = 0; v < NUM_VCS; v++) begin
        streaming_q[v] <= pop[v] || (absorb[v] && (slot_count_q[v] == '0));
      end
    end
  end

  // Packet state and the offer to the switch
  logic [NUM_VCS-1:0]                front_valid;
  logic [NUM_VCS-1:0]                front_head;
  logic [NUM_VCS-1:0]                front_tail;
  logic [NUM_VCS-1:0]                front_poison;
  logic [NUM_VCS-1:0]                front_drop;
  logic [NUM_VCS-1:0][1:0]           front_route;
  logic [NUM_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_payload;
  logic [NUM_VCS-1:0]                queue_empty;
  logic                              owns_any;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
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
      queue_empty[v] = (slot_count_q[v] == '0) && (macro_count_q[v] == '0) && !arrive[v];
    end
  end

  noc_router_vc_control #(
    .NUM_VCS   (NUM_VCS),
    .LOCAL_VCS (NUM_VCS)
  ) u_vc_control (
    .clk           (gated_clk),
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
    .down          (down),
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

  // Credit return on the free-running clock, so a pulse never sticks behind a gate
  logic [NUM_VCS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign rx_credit = credit_q;

  always_comb begin
    busy = in_valid_q || landing_q || owns_any;
    for (int v = 0; v < NUM_VCS; v++) begin
      busy = busy || (slot_count_q[v] != '0) || (macro_count_q[v] != '0);
    end
  end

endmodule
