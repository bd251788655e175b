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
  input  logic                            scan_en,

  input  logic                            rx_valid,
  input  logic [FLIT_W-1:0]               rx_flit,
  output logic [NUM_VCS-1:0]              rx_credit,
  output logic                            rx_up,

  input  logic                            fenced,
  input  logic                            down,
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

  localparam int DEPTH = 64 / NUM_VCS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CONTROL_W = 8;
  localparam int ENTRY_W = PAYLOAD_W + CONTROL_W;
  localparam int E_HEAD = 0;
  localparam int E_TAIL = 1;
  localparam int E_POISON = 2;
  localparam int E_DROP = 3;
  localparam int E_PORT = 4;
  localparam int UP_DELAY = 16;

  // Input register, so a flit is taken with every port gate off. Its data bits are
  // clocked only in a cycle that brings a flit, through a gate opened by rx_valid at
  // the pin, since every use of them is qualified by in_valid_q. The destination is
  // split into two one-hot halves on the way in, which shortens the route lookup
  // behind the register.
  logic                           in_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0] in_flit_q;
  logic [7:0]                     dest_high_q;
  logic [7:0]                     dest_low_q;
  logic                           config_q;
  logic                           up_q;
  logic [4:0]                     up_count_q;

  // Up rises a fixed time after reset, and what arrives before is dropped without
  // credit, because the sender may still have flits on the way from before it saw up fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
      up_count_q <= '0;
    end else begin
      if (!up_q) begin
        up_count_q <= up_count_q + 1'b1;
      end
      up_q <= up_q || (up_count_q == 5'(UP_DELAY - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rx_valid && up_q;
    end
  end

  logic flit_clk;

  noc_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    in_flit_q <= {rx_flit[F_VC_HI:F_POISON], rx_flit[PAYLOAD_W-1:0]};
    dest_high_q <= 8'(1) << rx_flit[H_DEST_HI -: 3];
    dest_low_q <= 8'(1) << rx_flit[H_DEST_LO +: 3];
    config_q <= rx_flit[F_HEAD] && (rx_flit[H_OP_HI:H_OP_LO] == OP_CONFIG);
  end

  assign rx_up = up_q;

  // Route lookup
  logic [3:0]           in_port;
  logic                 in_drop;
  logic [VC_ID_W-1:0]   in_vc;
  logic                 in_head;
  logic [ENTRY_W-1:0]   in_entry;

  assign in_head = in_flit_q[PAYLOAD_W+2];

  noc_router_route_lookup #(
    .PORT (PORT)
  ) u_route (
    .route_table   (route_table),
    .config_packet (config_q),
    .dest_high     (dest_high_q),
    .dest_low      (dest_low_q),
    .port          (in_port),
    .drop          (in_drop)
  );

  assign in_vc = in_flit_q[PAYLOAD_W+3 +: VC_ID_W];
  assign in_entry = {in_port, in_drop, in_flit_q[PAYLOAD_W], in_flit_q[PAYLOAD_W+1], in_head, in_flit_q[PAYLOAD_W-1:0]};

  // Queue state. The payload of the two front flits sits in a ring of two slots, and
  // their control bits in a front and a second register, so that the allocator reads
  // the front flit's fields straight from flops.
  logic [NUM_VCS-1:0][1:0][PAYLOAD_W-1:0] slot_q;
  logic [NUM_VCS-1:0][CONTROL_W-1:0]      second_q;
  logic [NUM_VCS-1:0]                     slot_wptr_q;
  logic [NUM_VCS-1:0][PTR_W-1:0]          macro_wptr_q;
  logic [NUM_VCS-1:0][PTR_W-1:0]          macro_rptr_q;
  logic [NUM_VCS-1:0][COUNT_W-1:0]        macro_count_q;
  logic                                   landing_q;
  logic [NUM_VCS-1:0]                     landing_vc_q;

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
  logic [NUM_VCS-1:0]            pop_if_sent;
  logic [NUM_VCS-1:0]            pop_if_idle;
  logic [NUM_VCS-1:0]            sent_last;

  // Control bits of the front flit, registered for an idle VC (0) and a granted one
  // (1). The grant of the last cycle picks the one in use, as in the VC control, so the
  // grant does not drive the wide front mux.
  logic [NUM_VCS-1:0][1:0][CONTROL_W-1:0] front_q;
  logic [NUM_VCS-1:0][CONTROL_W-1:0]      front;
  logic [NUM_VCS-1:0][1:0]                slot_count_q;
  logic [NUM_VCS-1:0]                     slot_rptr_q;
  logic [NUM_VCS-1:0]                     streaming_q;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      front[v] = front_q[v][sent_last[v]];
    end
  end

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

  logic [ENTRY_W-1:0]   rdata_entry;
  logic [ENTRY_W-1:0]   fill_entry;
  logic [CONTROL_W-1:0] fill_control;

  assign rdata_entry = {rdata[2][ENTRY_W-129:0], rdata[1], rdata[0]};
  assign fill_entry = absorb_any ? rdata_entry : in_entry;
  assign fill_control = fill_entry[ENTRY_W-1:PAYLOAD_W];

  logic [NUM_VCS-1:0][1:0] count_kept;
  logic [NUM_VCS-1:0][1:0] count_popped;
  logic [NUM_VCS-1:0]      valid_kept;
  logic [NUM_VCS-1:0]      valid_popped;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      count_kept[v] = (!rst_n || down) ? 2'd0 : slot_count_q[v] + 2'(fill[v]);
      count_popped[v] = (!rst_n || down) ? 2'd0 : slot_count_q[v] + 2'(fill[v]) - 2'd1;
      valid_kept[v] = count_kept[v] != '0;
      valid_popped[v] = count_popped[v] != '0;
    end
  end

  // Front stage and macro pointers. While the neighbour is down the queues are
  // emptied every cycle, because its counters come back full when it leaves reset.
  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic clear;
      clear = !rst_n || down;
      if (clear) begin
        slot_wptr_q[v] <= 1'b0;
        macro_wptr_q[v] <= '0;
        macro_rptr_q[v] <= '0;
        macro_count_q[v] <= '0;
      end else begin
        slot_wptr_q[v] <= slot_wptr_q[v] ^ fill[v];
        if (macro_write[v]) begin
          macro_wptr_q[v] <= next_ptr(macro_wptr_q[v]);
        end
        if (absorb[v]) begin
          macro_rptr_q[v] <= next_ptr(macro_rptr_q[v]);
        end
        macro_count_q[v] <= macro_count_q[v] + COUNT_W'(macro_write[v]) - COUNT_W'(absorb[v]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (fill[v]) begin
        slot_q[v][slot_wptr_q[v]] <= fill_entry[PAYLOAD_W-1:0];
      end
    end
  end

  logic [NUM_VCS-1:0][CONTROL_W-1:0] front_popped;
  logic [NUM_VCS-1:0][CONTROL_W-1:0] front_kept;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      front_popped[v] = (slot_count_q[v] == 2'd2) ? second_q[v] : fill_control;
      front_kept[v] = (slot_count_q[v] == '0) ? fill_control : front[v];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (fill[v] && (slot_count_q[v] == 2'd1)) begin
        second_q[v] <= fill_control;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      slot_count_q[v] <= pop[v] ? count_popped[v] : count_kept[v];
      slot_rptr_q[v] <= !(!rst_n || down) && (slot_rptr_q[v] ^ pop[v]);
      streaming_q[v] <= !(!rst_n || down) && (pop[v] || (absorb[v] && (slot_count_q[v] == '0)));
      front_q[v][0] <= pop_if_idle[v] ? front_popped[v] : front_kept[v];
      front_q[v][1] <= pop_if_sent[v] ? front_popped[v] : front_kept[v];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || down) begin
      landing_q <= 1'b0;
      landing_vc_q <= '0;
    end else begin
      landing_q <= |read_want;
      landing_vc_q <= read_grant;
    end
  end

  // Packet state and the offer to the switch
  logic [NUM_VCS-1:0]                     front_valid;
  logic [NUM_VCS-1:0]                     front_head;
  logic [NUM_VCS-1:0]                     front_tail;
  logic [NUM_VCS-1:0]                     front_poison;
  logic [NUM_VCS-1:0]                     front_drop;
  logic [NUM_VCS-1:0][3:0]                front_port;
  logic                                   owns_any;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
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
    .LOCAL_VCS (NUM_VCS)
  ) u_vc_control (
    .clk           (gated_clk),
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
    .down          (down),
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

  // Credit return on the free-running clock, so a pulse never sticks behind a gate.
  // Flits dropped because the neighbour is down return none.
  logic [NUM_VCS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n || down) begin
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
