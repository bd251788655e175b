// Configuration ingress at one edge. A configuration head addressed to this
// segment is taken off the link before the router and queued for the cfg_ bus,
// and every other flit passes. The credit of a taken flit is owed to the
// neighbour from the cycle its write leaves the queue (or at once when the flit
// is dropped), and a pending counter per VC returns it in a cycle when the
// router sends no credit of its own on that VC. Credits owed while the
// neighbour is down are forfeited, since it reloads its counters when it
// comes back up.
module noc_seg_cfg_ingress
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter bit CAN_WAIT = 1'b0
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SEG_W-1:0]      seg_id,

  // The neighbour's up, as seen on this edge's transmit side
  input  logic                  neighbour_up,

  // Link from the edge stage; the flit itself goes straight to the router
  input  logic                  in_valid,
  input  logic [FLIT_W-1:0]     in_flit,
  output logic                  router_valid,

  // Credits
  input  logic [NUM_VCS-1:0]    router_credit,
  output logic [NUM_VCS-1:0]    link_credit,

  // Write request to the cfg_ bus
  output logic                  write_valid,
  output logic [LOCAL_W-1:0]    write_target,
  output logic [CFG_ADDR_W-1:0] write_addr,
  output logic [CFG_DATA_W-1:0] write_data,
  input  logic                  write_grant
);

  localparam int LINK_DEPTH = 64 / NUM_VCS;
  localparam int REQUEST_VCS = NUM_VCS / 2;
  localparam int PENDING_W = $clog2(LINK_DEPTH + 1);

  // An ingress that can lose arbitration must hold every write its neighbour
  // can have in flight on the request VCs, because a held write keeps its
  // credit until it is written. The other ingress never waits.
  localparam int HOLD_DEPTH = CAN_WAIT ? REQUEST_VCS * LINK_DEPTH : 1;

  localparam int ENTRY_W = VC_ID_W + LOCAL_W + CFG_ADDR_W + CFG_DATA_W;

  // Decode
  logic [VC_ID_W-1:0] in_vc;
  logic [LOCAL_W-1:0] in_target;
  logic               for_segment;
  logic               writable;
  logic               push;
  logic               drop;

  assign in_vc = in_flit[F_VC_HI:F_VC_LO];
  assign in_target = in_flit[H_DEST_LO +: LOCAL_W];
  assign for_segment = in_valid
                       && in_flit[F_HEAD]
                       && (in_flit[H_OP_HI:H_OP_LO] == OP_CONFIG)
                       && (in_flit[H_DEST_HI -: SEG_W] == seg_id);

  // A configuration packet on a response VC, or for a local number with no
  // partition, is dropped and its credit returned at once.
  assign writable = (in_target <= LOCAL_MEM) && (int'(in_vc) < REQUEST_VCS);
  assign push = for_segment && writable;
  assign drop = for_segment && !writable;

  assign router_valid = in_valid && !for_segment;

  // Write queue
  logic [ENTRY_W-1:0] in_entry;
  logic [ENTRY_W-1:0] head_entry;
  logic [VC_ID_W-1:0] head_vc;
  logic               head_owes;
  logic               pop;

  assign in_entry = {in_vc, in_target, in_flit[H_CFG_ADDR_HI:H_CFG_ADDR_LO], in_flit[H_CFG_DATA_HI:H_CFG_DATA_LO]};
  assign pop = write_valid && write_grant;

  if (HOLD_DEPTH == 1) begin : g_hold

    // The bus never refuses this ingress, so the register loads every cycle
    logic [ENTRY_W-1:0] hold_entry;
    logic               hold_owes;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= push;
      end
    end

    always_ff @(posedge clk) begin
      hold_entry <= in_entry;
      hold_owes <= neighbour_up;
    end

    assign head_entry = hold_entry;
    assign head_owes = hold_owes;

  end else begin : g_queue

    localparam int PTR_W = $clog2(HOLD_DEPTH);
    localparam int COUNT_W = $clog2(HOLD_DEPTH + 1);

    logic [ENTRY_W-1:0] entries [HOLD_DEPTH];
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] stale;

    assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_ptr <= (int'(write_ptr) == HOLD_DEPTH - 1) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= (int'(read_ptr) == HOLD_DEPTH - 1) ? '0 : read_ptr + 1'b1;
        end
        count <= count_next;
      end
    end

    // Entries queued before the neighbour went down sit at the head and owe
    // no credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale <= '0;
      end else if (!neighbour_up) begin
        stale <= count_next;
      end else if (pop && (stale != '0)) begin
        stale <= stale - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_ptr] <= in_entry;
      end
    end

    assign write_valid = (count != '0);
    assign head_entry = entries[read_ptr];
    assign head_owes = (stale == '0);

  end

  assign {head_vc, write_target, write_addr, write_data} = head_entry;

  // Pending credits
  logic [PENDING_W-1:0] pending [NUM_VCS];

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_pending

    logic owed_drop;
    logic owed_write;
    logic inject;

    assign owed_drop = drop && neighbour_up && (int'(in_vc) == vc);
    assign owed_write = pop && neighbour_up && head_owes && (int'(head_vc) == vc);
    assign inject = (pending[vc] != '0) && !router_credit[vc];

    always_ff @(posedge clk) begin
      if (!rst_n || !neighbour_up) begin
        pending[vc] <= '0;
      end else begin
        pending[vc] <= pending[vc] + PENDING_W'(owed_drop) + PENDING_W'(owed_write) - PENDING_W'(inject);
      end
    end

    assign link_credit[vc] = router_credit[vc] || (pending[vc] != '0);

  end

endmodule
