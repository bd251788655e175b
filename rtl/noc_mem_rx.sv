// Link receiver for one router port: request VC buffers and credit return
module noc_mem_rx
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                     clk,
  input  logic                     free_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     fence,
  input  logic                     neighbour_up,

  input  logic                     rx_valid,
  input  logic [FLIT_W-1:0]        rx_flit,
  output logic [NUM_VCS-1:0]       rx_credit,
  output logic                     rx_up,

  input  logic [NUM_VCS/2-1:0]     pop,
  output logic [NUM_VCS/2-1:0]     front_valid,
  output logic [NUM_VCS/2-1:0][130:0] front_flit,
  output logic                     busy
);

  localparam int NUM_REQ_VCS = NUM_VCS / 2;
  localparam int DEPTH = MEM_LINK_DEPTH;
  localparam int OWED_W = $clog2(DEPTH + 2) + 1;

  // Input register
  // It sits on the free-running clock behind a gate of its own, so the port's root
  // gate never waits on the valid pin.
  logic         in_valid;
  logic [1:0]   in_vc;
  logic [130:0] in_flit;
  logic         in_clk;

  noc_clock_gate u_input_gate (
    .clk         (free_clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_vc <= rx_flit[F_VC_HI:F_VC_LO];
    in_flit <= {rx_flit[F_HEAD], rx_flit[F_TAIL], rx_flit[F_POISON], rx_flit[PAYLOAD_W-1:0]};
  end

  // Start-up and neighbour loss
  // The up bit rises 16 cycles after reset, and flits that arrive before it are
  // dropped without credit, because the router may still have flits in flight
  // from before our reset. When the router's own up falls, everything held from
  // it is dropped without credit, since its counters come back full.
  logic       in_live;
  logic [3:0] wake_count;
  logic       neighbour_was_up;
  logic       flush;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      wake_count <= 4'd0;
      rx_up <= 1'b0;
      in_live <= 1'b0;
      neighbour_was_up <= 1'b0;
    end else begin
      if (!rx_up) begin
        wake_count <= wake_count + 1'b1;
      end
      if (wake_count == 4'd15) begin
        rx_up <= 1'b1;
      end
      in_live <= rx_up;
      neighbour_was_up <= neighbour_up;
    end
  end

  assign flush = neighbour_was_up && !neighbour_up;

  // Request VCs are buffered, the rest dropped
  // A fenced port drains its buffers a flit a cycle, with credits, and hides them
  // from the merge.
  logic                   request_vc;
  logic                   accept;
  logic                   keep;
  logic                   drop;
  logic [NUM_REQ_VCS-1:0] buffer_valid;
  logic [NUM_REQ_VCS-1:0] buffer_pop;

  assign request_vc = (32'(in_vc) < NUM_REQ_VCS);
  assign accept = in_valid && in_live && !flush;
  assign keep = accept && request_vc && !fence;
  assign drop = accept && !keep && (32'(in_vc) < NUM_VCS);
  assign front_valid = fence ? '0 : buffer_valid;
  assign buffer_pop = fence ? buffer_valid : pop;

  logic [NUM_REQ_VCS-1:0] stored;

  for (genvar vc = 0; vc < NUM_REQ_VCS; vc++) begin : g_vc
    noc_mem_vc_buffer #(
      .WIDTH (131),
      .DEPTH (DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flush       (flush),
      .push        (keep && (32'(in_vc) == vc)),
      .push_flit   (in_flit),
      .pop         (buffer_pop[vc]),
      .front_valid (buffer_valid[vc]),
      .front_flit  (front_flit[vc]),
      .stored      (stored[vc])
    );
  end

  assign busy = in_valid || (|buffer_valid) || (|stored) || flush;

  // Credit return
  // A pop and a drop can hit one VC in the same cycle, so owed credits are counted
  // and paid one pulse a cycle.
  logic [NUM_VCS-1:0][OWED_W-1:0] owed;
  logic [NUM_REQ_VCS-1:0]         popped;
  logic                           dropped;
  logic [1:0]                     dropped_vc;

  // Pops and drops are registered first, to keep the merge decision off this path
  always_ff @(posedge free_clk) begin
    if (!rst_n || flush) begin
      popped <= '0;
      dropped <= 1'b0;
    end else begin
      popped <= buffer_pop;
      dropped <= drop;
    end
    dropped_vc <= in_vc;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      owed <= '0;
      rx_credit <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        logic popped_here;
        logic dropped_here;
        popped_here = (vc < NUM_REQ_VCS) && popped[vc % NUM_REQ_VCS];
        dropped_here = dropped && (32'(dropped_vc) == vc);
        if (flush) begin
          rx_credit[vc] <= 1'b0;
          owed[vc] <= '0;
        end else begin
          rx_credit[vc] <= popped_here || dropped_here || (owed[vc] != '0);
          if (popped_here && dropped_here) begin
            owed[vc] <= owed[vc] + 1'b1;
          end else if (!popped_here && !dropped_here && owed[vc] != '0) begin
            owed[vc] <= owed[vc] - 1'b1;
          end
        end
      end
    end
  end

endmodule
