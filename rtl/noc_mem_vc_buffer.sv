// Request VC buffer of one router port. A flit goes straight to the front register
// when nothing waits behind it, else it enters the tail of a shift chain that
// closes up toward the front. The chain needs no read multiplexer, which would cost
// about a cell a bit over the whole credited depth, and each stage has its own
// clock gate in place of a hold multiplexer. A flit that enters the chain walks it
// a stage a cycle, so under contention it waits up to DEPTH cycles, while a stream
// that keeps the front moving never touches the chain.
module noc_mem_vc_buffer #(
  parameter int WIDTH = 131,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_flit,

  input  logic             pop,
  output logic             front_valid,
  output logic [WIDTH-1:0] front_flit,
  output logic             stored
);

  // The front register counts as one entry of the credited depth
  localparam int STAGES = DEPTH - 1;

  logic [WIDTH-1:0]  chain [1:STAGES];
  logic [STAGES:1]   chain_valid;
  logic [STAGES:1]   hole;
  logic [STAGES:1]   move;
  logic [STAGES:1]   load;
  logic [STAGES:1]   stage_clk;
  logic              front_free;
  logic              bypass;
  logic              push_to_chain;
  logic              front_load;
  logic              front_clk;

  assign stored = (chain_valid != '0);
  assign front_free = !front_valid || pop;
  assign bypass = push && front_free && !stored;
  assign push_to_chain = push && !bypass;

  // A stage moves down when there is a free place anywhere ahead of it
  assign hole[1] = front_free;

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_hole
    assign hole[stage] = hole[stage-1] || !chain_valid[stage-1];
  end

  assign move = chain_valid & hole;
  assign load = {push_to_chain, move[STAGES:2]};

  // Front entry
  assign front_load = bypass || move[1];

  noc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      front_valid <= 1'b0;
    end else if (front_free) begin
      front_valid <= chain_valid[1] || bypass;
    end
  end

  always_ff @(posedge front_clk) begin
    if (bypass) begin
      front_flit <= push_flit;
    end else begin
      front_flit <= (STAGES % 2 == 0) ? ~chain[1] : chain[1];
    end
  end

  // Chain
  // Each stage holds the complement of the one behind it. The library's flops have
  // only an inverted output, so the chain then needs no inverter between stages.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    noc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic [WIDTH-1:0] data;

    if (stage == STAGES) begin : g_tail
      always_ff @(posedge stage_clk[stage]) begin
        data <= push_flit;
      end
    end else begin : g_inner
      always_ff @(posedge stage_clk[stage]) begin
        data <= ~chain[stage+1];
      end
    end

    assign chain[stage] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      chain_valid <= '0;
    end else begin
      for (int stage = 1; stage < STAGES; stage++) begin
        chain_valid[stage] <= move[stage+1] || (chain_valid[stage] && !move[stage]);
      end
      chain_valid[STAGES] <= push_to_chain || (chain_valid[STAGES] && !move[STAGES]);
    end
  end

endmodule
