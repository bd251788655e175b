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

  // Request VCs are buffered, the rest dropped
  logic request_vc;
  logic keep;
  logic drop;

  assign request_vc = (32'(in_vc) < NUM_REQ_VCS);
  assign keep = in_valid && request_vc && !fence;
  assign drop = in_valid && !keep && (32'(in_vc) < NUM_VCS);

  logic [NUM_REQ_VCS-1:0] stored;

  for (genvar vc = 0; vc < NUM_REQ_VCS; vc++) begin : g_vc
    noc_mem_vc_buffer #(
      .WIDTH (131),
      .DEPTH (DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (keep && (32'(in_vc) == vc)),
      .push_flit   (in_flit),
      .pop         (pop[vc]),
      .front_valid (front_valid[vc]),
      .front_flit  (front_flit[vc]),
      .stored      (stored[vc])
    );
  end

  assign busy = in_valid || (|front_valid) || (|stored);

  // Credit return
  // A pop and a drop can hit one VC in the same cycle, so owed credits are counted
  // and paid one pulse a cycle. Nothing is paid while the router is down, because
  // its counters are loaded full when it comes back.
  logic [NUM_VCS-1:0][OWED_W-1:0] owed;
  logic [NUM_REQ_VCS-1:0]         popped;
  logic                           dropped;
  logic [1:0]                     dropped_vc;

  // Pops and drops are registered first, to keep the merge decision off this path
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      popped <= '0;
      dropped <= 1'b0;
    end else begin
      popped <= pop;
      dropped <= drop;
    end
    dropped_vc <= in_vc;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      owed <= '0;
      rx_credit <= '0;
      rx_up <= 1'b0;
    end else begin
      rx_up <= 1'b1;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        logic popped_here;
        logic dropped_here;
        popped_here = (vc < NUM_REQ_VCS) && popped[vc % NUM_REQ_VCS];
        dropped_here = dropped && (32'(dropped_vc) == vc);
        if (!neighbour_up) begin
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
