// Router output: drops what a fence or a missing credit forbids, closes a cut packet
// with a poisoned tail, and registers the flit at the pin. Each VC tracks two packets,
// the one its receiver holds open and the one arriving from the switch. A fence or a
// dropped flit cuts both: the switch packet is dropped up to its tail, and the open
// one is closed by a poisoned tail once a credit is there, unless the receiver is down.
module noc_router_output
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst_n,
  input  logic                               clock_enable,

  input  logic                               in_valid,
  input  logic [VC_ID_W+3+PAYLOAD_W-1:0]     in_data,
  input  logic                               in_credit_taken,
  input  logic                               fenced,
  input  logic                               up,
  input  logic [NUM_VCS-1:0]                 credit_left,

  output logic                               tx_valid,
  output logic [FLIT_W-1:0]                  tx_flit,
  output logic [NUM_VCS-1:0]                 refund,
  output logic [NUM_VCS-1:0]                 poison_take,
  output logic                               poison_block,
  output logic                               busy
);

  localparam int X_POISON = PAYLOAD_W;
  localparam int X_TAIL = PAYLOAD_W + 1;
  localparam int X_HEAD = PAYLOAD_W + 2;
  localparam int X_VC = PAYLOAD_W + 3;

  logic [VC_ID_W-1:0] vc;
  logic               head;
  logic               tail;
  logic [NUM_VCS-1:0] vc_select;
  logic [NUM_VCS-1:0] drop;
  logic               pass;

  logic [NUM_VCS-1:0] switch_open_q;
  logic [NUM_VCS-1:0] dropping_q;
  logic [NUM_VCS-1:0] receiver_open_q;
  logic [NUM_VCS-1:0] poison_due_q;

  assign vc = in_data[X_VC +: VC_ID_W];
  assign head = in_data[X_HEAD];
  assign tail = in_data[X_TAIL];

  // Flits from the switch
  always_comb begin
    pass = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      vc_select[v] = in_valid && (vc == VC_ID_W'(v));
      drop[v] = vc_select[v] && (fenced || !in_credit_taken || dropping_q[v] || poison_due_q[v]);
      refund[v] = drop[v] && in_credit_taken;
      pass = pass || (vc_select[v] && !drop[v]);
    end
  end

  // Poisoned tails, lowest VC first, in cycles when no flit passes
  logic [NUM_VCS-1:0] poison_send;
  logic               poison_any;

  always_comb begin
    poison_any = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      poison_send[v] = poison_due_q[v] && up && credit_left[v] && clock_enable && !pass && !poison_any;
      poison_any = poison_any || poison_send[v];
    end
  end

  assign poison_take = poison_send;

  // Packet state, on the free-running clock so that a fence is seen with the gate off
  logic [NUM_VCS-1:0] poison_due_next;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic cut;
      cut = receiver_open_q[v] && (fenced || drop[v]);
      poison_due_next[v] = up && (poison_due_q[v] || cut) && !poison_send[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic switch_open_next;
      switch_open_next = vc_select[v] ? (!tail && (head || switch_open_q[v])) : switch_open_q[v];
      if (!rst_n) begin
        switch_open_q[v] <= 1'b0;
        dropping_q[v] <= 1'b0;
        receiver_open_q[v] <= 1'b0;
        poison_due_q[v] <= 1'b0;
      end else begin
        switch_open_q[v] <= switch_open_next;
        dropping_q[v] <= switch_open_next && (dropping_q[v] || drop[v] || fenced);
        poison_due_q[v] <= poison_due_next[v];
        if (!up || poison_send[v]) begin
          receiver_open_q[v] <= 1'b0;
        end else if (vc_select[v] && !drop[v]) begin
          receiver_open_q[v] <= !tail;
        end
      end
    end
  end

  // Hold new grants off while a tail is owed, so that other VCs cannot starve it.
  // A fenced output needs no hold, because it drops what is switched to it.
  assign poison_block = !fenced && (|poison_due_next);
  assign busy = |poison_due_q;

  // Pin register
  logic                            tx_valid_q;
  logic [VC_ID_W+3+PAYLOAD_W-1:0]  tx_data_q;
  logic [VC_ID_W-1:0]              poison_vc;

  always_comb begin
    poison_vc = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (poison_send[v]) begin
        poison_vc = VC_ID_W'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= pass || poison_any;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (poison_any) begin
      tx_data_q <= {poison_vc, 3'b011, {PAYLOAD_W{1'b0}}};
    end else begin
      tx_data_q <= in_data;
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_flit = {tx_data_q[X_VC +: VC_ID_W], tx_data_q[X_HEAD], tx_data_q[X_TAIL], tx_data_q[X_POISON], {(F_POISON - PAYLOAD_W){1'b0}}, tx_data_q[PAYLOAD_W-1:0]};

endmodule
