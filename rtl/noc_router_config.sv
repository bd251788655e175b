// Router configuration registers, written over the cfg_ bus.
// The route table resets to minimal routes for the seg_id and router_id straps.
module noc_router_config
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SEG_W-1:0]        seg_id,
  input  logic [1:0]              router_id,

  input  logic                    cfg_valid,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_data,

  output logic [127:0]            route_table,
  output logic [NUM_VCS-1:0]      vc_enable,
  output logic [3:0]              fence,
  output logic                    fence_written,
  output logic [15:0]             credit_timeout,
  output logic [15:0]             fab_timeout,
  output logic [8*28-1:0]         map_base,
  output logic [8*28-1:0]         map_mask,
  output logic [8*NODE_W-1:0]     map_target,
  output logic [7:0]              map_enable,
  output logic                    map_written,
  output logic                    timeout_tick
);

  // Reset route for a destination node
  function automatic logic [1:0] reset_route(input logic [NODE_W-1:0] dest, input logic [SEG_W-1:0] segment, input logic [1:0] router);
    logic [1:0]         westward;
    logic [1:0]         eastward;
    logic [SEG_W-1:0]   dest_segment;
    logic [LOCAL_W-1:0] dest_local;
    westward = router[1] ? PORT_INNER : PORT_OUTER;
    eastward = router[1] ? PORT_OUTER : PORT_INNER;
    dest_segment = dest[NODE_W-1:LOCAL_W];
    dest_local = dest[LOCAL_W-1:0];
    if (dest_segment < segment) begin
      reset_route = westward;
    end else if (dest_segment > segment) begin
      reset_route = eastward;
    end else if (dest_local == {1'b0, router}) begin
      reset_route = PORT_FAB;
    end else if (dest_local == LOCAL_MEM) begin
      reset_route = PORT_MEM;
    end else if (dest_local < {1'b0, router}) begin
      reset_route = westward;
    end else if (dest_local < LOCAL_MEM) begin
      reset_route = eastward;
    end else begin
      reset_route = PORT_FAB;
    end
  endfunction

  // Bus registered at the pins
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [27:0]           data_q;
  logic                  data_top_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    data_q <= cfg_data[27:0];
    data_top_q <= cfg_data[31];
  end

  // Address decode
  logic       route_write;
  logic       map_region_write;
  logic [2:0] region;

  // Register clock
  // The registers below change only in reset and on a write, so their clock is gated
  // by the registered write strobe. The gate is their own and no port's idle gate,
  // so a write is never lost while the ports sleep.
  logic register_clk;

  noc_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  assign route_write = write_q && (addr_q[CFG_ADDR_W-1:6] == '0);
  assign map_region_write = write_q && (addr_q[CFG_ADDR_W-1:5] == 'h4) && (addr_q[1:0] != 2'd3);
  assign region = addr_q[4:2];

  // Route table
  logic [63:0][1:0] route_q;

  always_ff @(posedge register_clk) begin
    for (int n = 0; n < 64; n++) begin
      if (!rst_n) begin
        route_q[n] <= reset_route(NODE_W'(n), seg_id, router_id);
      end else if (route_write && (addr_q[5:0] == 6'(n))) begin
        route_q[n] <= data_q[1:0];
      end
    end
  end

  assign route_table = route_q;

  // Port and adapter settings
  logic [NUM_VCS-1:0] vc_enable_q;
  logic [3:0]         fence_q;
  logic [15:0]        credit_timeout_q;
  logic [15:0]        fab_timeout_q;

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      vc_enable_q <= '1;
      credit_timeout_q <= '0;
      fab_timeout_q <= '0;
    end else if (write_q) begin
      if (addr_q == 12'h040) begin
        vc_enable_q <= data_q[NUM_VCS-1:0];
      end
      if (addr_q == 12'h042) begin
        credit_timeout_q <= data_q[15:0];
      end
      if (addr_q == 12'h043) begin
        fab_timeout_q <= data_q[15:0];
      end
    end
  end

  // A fence acts two cycles after its write on the bus. The pulse beside it ends a
  // credit time-out fence, which only a FENCE write or a fall of up clears.
  logic fence_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_q <= '0;
      fence_written_q <= 1'b0;
    end else begin
      fence_written_q <= write_q && (addr_q == 12'h041);
      if (write_q && (addr_q == 12'h041)) begin
        fence_q <= data_q[3:0];
      end
    end
  end

  assign vc_enable = vc_enable_q;
  assign fence = fence_q;
  assign fence_written = fence_written_q;
  assign credit_timeout = credit_timeout_q;
  assign fab_timeout = fab_timeout_q;

  // Address map, with region 0 pointing at this segment's memory after reset
  logic [7:0][27:0]       map_base_q;
  logic [7:0][27:0]       map_mask_q;
  logic [7:0][NODE_W-1:0] map_target_q;
  logic [7:0]             map_enable_q;
  logic                   map_written_q;

  always_ff @(posedge register_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (!rst_n) begin
        map_base_q[r] <= '0;
        map_mask_q[r] <= '0;
        map_target_q[r] <= (r == 0) ? {seg_id, LOCAL_MEM} : '0;
        map_enable_q[r] <= (r == 0);
      end else if (map_region_write && (region == 3'(r))) begin
        if (addr_q[1:0] == 2'd0) begin
          map_base_q[r] <= data_q[27:0];
        end
        if (addr_q[1:0] == 2'd1) begin
          map_mask_q[r] <= data_q[27:0];
        end
        if (addr_q[1:0] == 2'd2) begin
          map_target_q[r] <= data_q[NODE_W-1:0];
          map_enable_q[r] <= data_top_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_written_q <= 1'b0;
    end else begin
      map_written_q <= map_region_write;
    end
  end

  assign map_base = map_base_q;
  assign map_mask = map_mask_q;
  assign map_target = map_target_q;
  assign map_enable = map_enable_q;
  assign map_written = map_written_q;

  // Prescaler for the credit time-out
  logic [3:0] tick_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 1'b1;
    end
  end

  assign timeout_tick = &tick_count_q;

endmodule
