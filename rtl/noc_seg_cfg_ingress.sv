// Configuration ingress at one edge. A configuration head addressed to this
// segment is taken off the link before the router and sent from a request
// register towards the cfg_ bus arbiter in the middle of the die, and every other
// flit passes. The credit of a taken flit is owed to the neighbour once the
// arbiter has taken its write (or when the flit is dropped), and a pending counter
// per VC returns it in a cycle when the router sends no credit of its own on that
// VC. Credits owed while the neighbour is down are forfeited, since it
// reloads its counters when it comes back up.
module noc_seg_cfg_ingress
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter bit CAN_WAIT = 1'b0,
  parameter int QUEUE_DEPTH = 32
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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

  // Write request towards the arbiter
  output logic                  request_valid,
  output logic [LOCAL_W-1:0]    request_target,
  output logic [CFG_ADDR_W-1:0] request_addr,
  output logic [CFG_DATA_W-1:0] request_data,

  // One pulse for each request that the arbiter has taken, oldest first. Only an
  // ingress that can lose arbitration reads it.
  input  logic                  request_done
);

  localparam int LINK_DEPTH = 64 / NUM_VCS;
  localparam int REQUEST_VCS = NUM_VCS / 2;
  localparam int PENDING_W = $clog2(LINK_DEPTH + 1);

  // Local copy of the strap
  logic [SEG_W-1:0] local_seg_id;

  always_ff @(posedge clk) begin
    local_seg_id <= seg_id;
  end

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
                       && (in_flit[H_DEST_HI -: SEG_W] == local_seg_id);

  // A configuration packet on a response VC, or for a local number with no
  // partition, is dropped and its credit returned.
  assign writable = (in_target <= LOCAL_MEM) && (int'(in_vc) < REQUEST_VCS);
  assign push = for_segment && writable;
  assign drop = for_segment && !writable;

  assign router_valid = in_valid && !for_segment;

  // Request register
  // The gate opens only in cycles that take a write, so push drives one gate
  // and not the load muxes of every bit along the channel.
  logic request_clk;

  noc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= push;
    end
  end

  always_ff @(posedge request_clk) begin
    request_target <= in_target;
    request_addr <= in_flit[H_CFG_ADDR_HI:H_CFG_ADDR_LO];
    request_data <= in_flit[H_CFG_DATA_HI:H_CFG_DATA_LO];
  end

  // Writes whose credit is still held
  logic [VC_ID_W-1:0] head_vc;
  logic               head_owes;
  logic               pop;

  if (!CAN_WAIT) begin : g_hold

    // The arbiter never refuses this ingress, so a write is done once it is sent
    logic [VC_ID_W-1:0] hold_vc;
    logic               hold_owes;

    always_ff @(posedge request_clk) begin
      hold_vc <= in_vc;
    end

    always_ff @(posedge clk) begin
      hold_owes <= neighbour_up;
    end

    assign pop = request_valid;
    assign head_vc = hold_vc;
    assign head_owes = hold_owes;

  end else begin : g_queue

    localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] stale;
    logic               done;

    // Done pulses are registered at this end too
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else begin
        done <= request_done;
      end
    end

    assign pop = done;
    assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    // Writes sent before the neighbour went down are the oldest and owe no
    // credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale <= '0;
      end else if (!neighbour_up) begin
        stale <= count_next;
      end else if (pop && (stale != '0)) begin
        stale <= stale - 1'b1;
      end
    end

    assign head_owes = (stale == '0);

    // The VC of every write sent and not yet done, oldest first. With one
    // request VC every write is on VC 0.
    if (REQUEST_VCS > 1) begin : g_vcs

      localparam int PTR_W = $clog2(QUEUE_DEPTH);

      logic [VC_ID_W-1:0] vcs [QUEUE_DEPTH];
      logic [PTR_W-1:0]   write_ptr;
      logic [PTR_W-1:0]   read_ptr;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= '0;
          read_ptr <= '0;
        end else begin
          if (push) begin
            write_ptr <= (int'(write_ptr) == QUEUE_DEPTH - 1) ? '0 : write_ptr + 1'b1;
          end
          if (pop) begin
            read_ptr <= (int'(read_ptr) == QUEUE_DEPTH - 1) ? '0 : read_ptr + 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (push) begin
          vcs[write_ptr] <= in_vc;
        end
      end

      assign head_vc = vcs[read_ptr];

    end else begin : g_one_vc

      assign head_vc = '0;

    end

  end

  // Pending credits
  // Owed credits are counted a cycle late, which keeps the flit decode and the
  // write bookkeeping out of the counter's path.
  logic [PENDING_W-1:0] pending [NUM_VCS];

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_pending

    logic owed_drop;
    logic owed_write;
    logic inject;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_drop <= 1'b0;
        owed_write <= 1'b0;
      end else begin
        owed_drop <= drop && neighbour_up && (int'(in_vc) == vc);
        owed_write <= pop && neighbour_up && head_owes && (int'(head_vc) == vc);
      end
    end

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
