module noc_router
  import noc_pkg::*;
#(
  parameter int NUM_VCS = DEFAULT_NUM_VCS
)
(
  // Clocks and resets
  input  logic                     noc_clk,
  input  logic                     noc_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // Straps
  input  logic [SEG_W-1:0]         seg_id,
  input  logic [1:0]               router_id,

  // Outer link
  input  logic                     outer_rx_valid,
  input  logic [FLIT_W-1:0]        outer_rx_flit,
  output logic [NUM_VCS-1:0]       outer_rx_credit,
  output logic                     outer_rx_up,
  output logic                     outer_tx_valid,
  output logic [FLIT_W-1:0]        outer_tx_flit,
  input  logic [NUM_VCS-1:0]       outer_tx_credit,
  input  logic                     outer_tx_up,

  // Inner link
  input  logic                     inner_rx_valid,
  input  logic [FLIT_W-1:0]        inner_rx_flit,
  output logic [NUM_VCS-1:0]       inner_rx_credit,
  output logic                     inner_rx_up,
  output logic                     inner_tx_valid,
  output logic [FLIT_W-1:0]        inner_tx_flit,
  input  logic [NUM_VCS-1:0]       inner_tx_credit,
  input  logic                     inner_tx_up,

  // Memory link
  input  logic                     mem_rx_valid,
  input  logic [FLIT_W-1:0]        mem_rx_flit,
  output logic [NUM_VCS-1:0]       mem_rx_credit,
  output logic                     mem_rx_up,
  output logic                     mem_tx_valid,
  output logic [FLIT_W-1:0]        mem_tx_flit,
  input  logic [NUM_VCS-1:0]       mem_tx_credit,
  input  logic                     mem_tx_up,

  // Fabric AXI slave
  input  logic [AXI_ID_W-1:0]      fab_awid,
  input  logic [AXI_ADDR_W-1:0]    fab_awaddr,
  input  logic [7:0]               fab_awlen,
  input  logic [2:0]               fab_awsize,
  input  logic [1:0]               fab_awburst,
  input  logic                     fab_awvalid,
  output logic                     fab_awready,
  input  logic [AXI_DATA_W-1:0]    fab_wdata,
  input  logic [AXI_STRB_W-1:0]    fab_wstrb,
  input  logic                     fab_wlast,
  input  logic                     fab_wvalid,
  output logic                     fab_wready,
  output logic [AXI_ID_W-1:0]      fab_bid,
  output logic [1:0]               fab_bresp,
  output logic                     fab_bvalid,
  input  logic                     fab_bready,
  input  logic [AXI_ID_W-1:0]      fab_arid,
  input  logic [AXI_ADDR_W-1:0]    fab_araddr,
  input  logic [7:0]               fab_arlen,
  input  logic [2:0]               fab_arsize,
  input  logic [1:0]               fab_arburst,
  input  logic                     fab_arvalid,
  output logic                     fab_arready,
  output logic [AXI_ID_W-1:0]      fab_rid,
  output logic [AXI_DATA_W-1:0]    fab_rdata,
  output logic [1:0]               fab_rresp,
  output logic                     fab_rlast,
  output logic                     fab_rvalid,
  input  logic                     fab_rready,

  // Configuration
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]    cfg_data,

  // Scan
  input  logic                     scan_en,
  input  logic [ROUTER_SCAN_CHAINS-1:0]    scan_in,
  output logic [ROUTER_SCAN_CHAINS-1:0]    scan_out
);

  localparam int DATA_W = VC_ID_W + 3 + PAYLOAD_W;
  localparam int LINK_DEPTH = 64 / NUM_VCS;

  // Reset synchronizers
  logic rst_n;
  logic fab_rst_sync_n;

  noc_reset_sync u_noc_reset_sync (
    .clk       (noc_clk),
    .rst_n_pin (noc_rst_n),
    .rst_n     (rst_n)
  );

  noc_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_pin (fab_rst_n),
    .rst_n     (fab_rst_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Configuration registers
  logic [127:0]        route_table;
  logic [NUM_VCS-1:0]  vc_enable;
  logic [3:0]          fence;
  logic                fence_written;
  logic [15:0]         credit_timeout;
  logic [15:0]         fab_timeout;
  logic [8*28-1:0]     map_base;
  logic [8*28-1:0]     map_mask;
  logic [8*NODE_W-1:0] map_target;
  logic [7:0]          map_enable;
  logic                map_written;
  logic                timeout_tick;

  noc_router_config #(
    .NUM_VCS (NUM_VCS)
  ) u_config (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .seg_id         (seg_id),
    .router_id      (router_id),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .route_table    (route_table),
    .vc_enable      (vc_enable),
    .fence          (fence),
    .fence_written  (fence_written),
    .credit_timeout (credit_timeout),
    .fab_timeout    (fab_timeout),
    .map_base       (map_base),
    .map_mask       (map_mask),
    .map_target     (map_target),
    .map_enable     (map_enable),
    .map_written    (map_written),
    .timeout_tick   (timeout_tick)
  );

  // Root clock gates, indexed by port: outer, inner, fabric, memory
  logic [3:0] arriving;
  logic [3:0] input_busy;
  logic [3:0] output_pending;
  logic [3:0] port_enable;
  logic       switch_enable;
  logic [3:0] port_clk;
  logic       switch_clk;
  logic       adapter_busy;
  logic       req_valid;

  assign arriving = {mem_rx_valid, adapter_busy || req_valid, inner_rx_valid, outer_rx_valid};

  noc_router_clock_enable u_clock_enable (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .arriving       (arriving),
    .input_busy     (input_busy),
    .output_pending (output_pending),
    .port_enable    (port_enable),
    .switch_enable  (switch_enable)
  );

  noc_clock_gate u_gate_outer (
    .clk         (noc_clk),
    .enable      (port_enable[PORT_OUTER]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[PORT_OUTER])
  );

  noc_clock_gate u_gate_inner (
    .clk         (noc_clk),
    .enable      (port_enable[PORT_INNER]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[PORT_INNER])
  );

  noc_clock_gate u_gate_fab (
    .clk         (noc_clk),
    .enable      (port_enable[PORT_FAB]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[PORT_FAB])
  );

  noc_clock_gate u_gate_mem (
    .clk         (noc_clk),
    .enable      (port_enable[PORT_MEM]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[PORT_MEM])
  );

  noc_clock_gate u_gate_switch (
    .clk         (noc_clk),
    .enable      (switch_enable),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  // Output credit state, shared with every input's VC selection
  logic [3:0][NUM_VCS-1:0] out_busy;
  logic [3:0][NUM_VCS-1:0] credit_ok;
  logic [3:0][NUM_VCS-1:0] credit_take;
  logic [3:0][NUM_VCS-1:0] refund;
  logic [3:0][NUM_VCS-1:0] poison_take;
  logic [3:0]              poison_block;
  logic [3:0][NUM_VCS-1:0] credit_left;
  logic [3:0]              output_fenced;
  logic [3:0]              output_up;
  logic [3:0]              output_busy;
  logic [3:0]              alloc_fenced;
  logic [3:0]              down;
  logic [3:0][3:0]         credit_wait;
  logic [3:0]              waiting;
  logic [NUM_VCS-1:0]      resp_credit;

  always_comb begin
    waiting = '0;
    for (int i = 0; i < 4; i++) begin
      waiting = waiting | credit_wait[i];
    end
  end

  noc_router_credit #(
    .NUM_VCS (NUM_VCS),
    .DEPTH   (LINK_DEPTH),
    .LINK    (1'b1),
    .TIMEOUT (1'b1)
  ) u_credit_outer (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .credit_in      (outer_tx_credit),
    .up_in          (outer_tx_up),
    .take           (credit_take[PORT_OUTER]),
    .poison_take    (poison_take[PORT_OUTER]),
    .refund         (refund[PORT_OUTER]),
    .poison_block   (poison_block[PORT_OUTER]),
    .fence          (fence[PORT_OUTER]),
    .fence_written  (fence_written),
    .waiting        (waiting[PORT_OUTER]),
    .credit_timeout (credit_timeout),
    .timeout_tick   (timeout_tick),
    .credit_ok      (credit_ok[PORT_OUTER]),
    .credit_left    (credit_left[PORT_OUTER]),
    .fenced         (output_fenced[PORT_OUTER]),
    .alloc_fenced   (alloc_fenced[PORT_OUTER]),
    .up             (output_up[PORT_OUTER]),
    .down           (down[PORT_OUTER])
  );

  noc_router_credit #(
    .NUM_VCS (NUM_VCS),
    .DEPTH   (LINK_DEPTH),
    .LINK    (1'b1),
    .TIMEOUT (1'b1)
  ) u_credit_inner (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .credit_in      (inner_tx_credit),
    .up_in          (inner_tx_up),
    .take           (credit_take[PORT_INNER]),
    .poison_take    (poison_take[PORT_INNER]),
    .refund         (refund[PORT_INNER]),
    .poison_block   (poison_block[PORT_INNER]),
    .fence          (fence[PORT_INNER]),
    .fence_written  (fence_written),
    .waiting        (waiting[PORT_INNER]),
    .credit_timeout (credit_timeout),
    .timeout_tick   (timeout_tick),
    .credit_ok      (credit_ok[PORT_INNER]),
    .credit_left    (credit_left[PORT_INNER]),
    .fenced         (output_fenced[PORT_INNER]),
    .alloc_fenced   (alloc_fenced[PORT_INNER]),
    .up             (output_up[PORT_INNER]),
    .down           (down[PORT_INNER])
  );

  noc_router_credit #(
    .NUM_VCS (NUM_VCS),
    .DEPTH   (FAB_RESP_DEPTH),
    .LINK    (1'b0),
    .TIMEOUT (1'b0)
  ) u_credit_fab (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .credit_in      (resp_credit),
    .up_in          (1'b1),
    .take           (credit_take[PORT_FAB]),
    .poison_take    (poison_take[PORT_FAB]),
    .refund         (refund[PORT_FAB]),
    .poison_block   (poison_block[PORT_FAB]),
    .fence          (fence[PORT_FAB]),
    .fence_written  (fence_written),
    .waiting        (waiting[PORT_FAB]),
    .credit_timeout (credit_timeout),
    .timeout_tick   (timeout_tick),
    .credit_ok      (credit_ok[PORT_FAB]),
    .credit_left    (credit_left[PORT_FAB]),
    .fenced         (output_fenced[PORT_FAB]),
    .alloc_fenced   (alloc_fenced[PORT_FAB]),
    .up             (output_up[PORT_FAB]),
    .down           (down[PORT_FAB])
  );

  noc_router_credit #(
    .NUM_VCS (NUM_VCS),
    .DEPTH   (MEM_LINK_DEPTH),
    .LINK    (1'b1),
    .TIMEOUT (1'b0)
  ) u_credit_mem (
    .clk            (noc_clk),
    .rst_n          (rst_n),
    .credit_in      (mem_tx_credit),
    .up_in          (mem_tx_up),
    .take           (credit_take[PORT_MEM]),
    .poison_take    (poison_take[PORT_MEM]),
    .refund         (refund[PORT_MEM]),
    .poison_block   (poison_block[PORT_MEM]),
    .fence          (fence[PORT_MEM]),
    .fence_written  (fence_written),
    .waiting        (waiting[PORT_MEM]),
    .credit_timeout (credit_timeout),
    .timeout_tick   (timeout_tick),
    .credit_ok      (credit_ok[PORT_MEM]),
    .credit_left    (credit_left[PORT_MEM]),
    .fenced         (output_fenced[PORT_MEM]),
    .alloc_fenced   (alloc_fenced[PORT_MEM]),
    .up             (output_up[PORT_MEM]),
    .down           (down[PORT_MEM])
  );

  // Inputs
  logic [3:0][3:0]         offer_port;
  logic [3:0][NUM_VCS-1:0] offer_vc;
  logic [3:0]              offer_tail;
  logic [3:0]              granted;
  logic [3:0][DATA_W-1:0]  xbar_in;
  logic [FLIT_W-1:0]       req_flit;
  logic                    req_ready;

  noc_router_input #(
    .NUM_VCS (NUM_VCS),
    .PORT    (PORT_OUTER)
  ) u_input_outer (
    .clk           (noc_clk),
    .gated_clk     (port_clk[PORT_OUTER]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_valid      (outer_rx_valid),
    .rx_flit       (outer_rx_flit),
    .rx_credit     (outer_rx_credit),
    .rx_up         (outer_rx_up),
    .fenced        (fence[PORT_OUTER]),
    .down          (down[PORT_OUTER]),
    .route_table   (route_table),
    .out_busy      (out_busy),
    .out_credit_ok (credit_ok),
    .offer_port    (offer_port[PORT_OUTER]),
    .offer_vc      (offer_vc[PORT_OUTER]),
    .offer_tail    (offer_tail[PORT_OUTER]),
    .granted       (granted[PORT_OUTER]),
    .credit_wait   (credit_wait[PORT_OUTER]),
    .xbar_data     (xbar_in[PORT_OUTER]),
    .busy          (input_busy[PORT_OUTER])
  );

  noc_router_input #(
    .NUM_VCS (NUM_VCS),
    .PORT    (PORT_INNER)
  ) u_input_inner (
    .clk           (noc_clk),
    .gated_clk     (port_clk[PORT_INNER]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_valid      (inner_rx_valid),
    .rx_flit       (inner_rx_flit),
    .rx_credit     (inner_rx_credit),
    .rx_up         (inner_rx_up),
    .fenced        (fence[PORT_INNER]),
    .down          (down[PORT_INNER]),
    .route_table   (route_table),
    .out_busy      (out_busy),
    .out_credit_ok (credit_ok),
    .offer_port    (offer_port[PORT_INNER]),
    .offer_vc      (offer_vc[PORT_INNER]),
    .offer_tail    (offer_tail[PORT_INNER]),
    .granted       (granted[PORT_INNER]),
    .credit_wait   (credit_wait[PORT_INNER]),
    .xbar_data     (xbar_in[PORT_INNER]),
    .busy          (input_busy[PORT_INNER])
  );

  noc_router_fab_input #(
    .NUM_VCS (NUM_VCS)
  ) u_input_fab (
    .clk           (port_clk[PORT_FAB]),
    .rst_n         (rst_n),
    .clock_enable  (port_enable[PORT_FAB]),
    .req_valid     (req_valid),
    .req_flit      (req_flit),
    .req_ready     (req_ready),
    .fenced        (fence[PORT_FAB]),
    .route_table   (route_table),
    .out_busy      (out_busy),
    .out_credit_ok (credit_ok),
    .offer_port    (offer_port[PORT_FAB]),
    .offer_vc      (offer_vc[PORT_FAB]),
    .offer_tail    (offer_tail[PORT_FAB]),
    .granted       (granted[PORT_FAB]),
    .credit_wait   (credit_wait[PORT_FAB]),
    .xbar_data     (xbar_in[PORT_FAB]),
    .busy          (input_busy[PORT_FAB])
  );

  noc_router_input #(
    .NUM_VCS (NUM_VCS),
    .PORT    (PORT_MEM)
  ) u_input_mem (
    .clk           (noc_clk),
    .gated_clk     (port_clk[PORT_MEM]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_valid      (mem_rx_valid),
    .rx_flit       (mem_rx_flit),
    .rx_credit     (mem_rx_credit),
    .rx_up         (mem_rx_up),
    .fenced        (fence[PORT_MEM]),
    .down          (down[PORT_MEM]),
    .route_table   (route_table),
    .out_busy      (out_busy),
    .out_credit_ok (credit_ok),
    .offer_port    (offer_port[PORT_MEM]),
    .offer_vc      (offer_vc[PORT_MEM]),
    .offer_tail    (offer_tail[PORT_MEM]),
    .granted       (granted[PORT_MEM]),
    .credit_wait   (credit_wait[PORT_MEM]),
    .xbar_data     (xbar_in[PORT_MEM]),
    .busy          (input_busy[PORT_MEM])
  );

  // Switch allocation and crossbar
  logic [3:0][3:0]        grant;
  logic [3:0]             grant_valid;
  logic [3:0]             credit_taken;
  logic [3:0]             switched_valid;
  logic [3:0][DATA_W-1:0] switched_data;
  logic [3:0]             switched_taken;
  logic [3:0]             switch_pending;

  noc_router_alloc #(
    .NUM_VCS (NUM_VCS)
  ) u_alloc (
    .clk           (switch_clk),
    .rst_n         (rst_n),
    .offer_port    (offer_port),
    .offer_vc      (offer_vc),
    .offer_tail    (offer_tail),
    .output_fenced (alloc_fenced),
    .granted       (granted),
    .grant         (grant),
    .grant_valid   (grant_valid),
    .credit_taken  (credit_taken),
    .credit_take   (credit_take),
    .out_busy      (out_busy)
  );

  noc_router_crossbar u_crossbar (
    .clk              (noc_clk),
    .gated_clk        (switch_clk),
    .rst_n            (rst_n),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .credit_taken     (credit_taken),
    .in_data          (xbar_in),
    .out_valid        (switched_valid),
    .out_data         (switched_data),
    .out_credit_taken (switched_taken),
    .pending          (switch_pending)
  );

  // An output also stays clocked while it owes a poisoned tail
  assign output_pending = switch_pending | output_busy;

  // Outputs
  logic              resp_valid;
  logic [FLIT_W-1:0] resp_flit;

  noc_router_output #(
    .NUM_VCS (NUM_VCS)
  ) u_output_outer (
    .clk             (noc_clk),
    .gated_clk       (port_clk[PORT_OUTER]),
    .rst_n           (rst_n),
    .clock_enable    (port_enable[PORT_OUTER]),
    .in_valid        (switched_valid[PORT_OUTER]),
    .in_data         (switched_data[PORT_OUTER]),
    .in_credit_taken (switched_taken[PORT_OUTER]),
    .fenced          (output_fenced[PORT_OUTER]),
    .up              (output_up[PORT_OUTER]),
    .credit_left     (credit_left[PORT_OUTER]),
    .tx_valid        (outer_tx_valid),
    .tx_flit         (outer_tx_flit),
    .refund          (refund[PORT_OUTER]),
    .poison_take     (poison_take[PORT_OUTER]),
    .poison_block    (poison_block[PORT_OUTER]),
    .busy            (output_busy[PORT_OUTER])
  );

  noc_router_output #(
    .NUM_VCS (NUM_VCS)
  ) u_output_inner (
    .clk             (noc_clk),
    .gated_clk       (port_clk[PORT_INNER]),
    .rst_n           (rst_n),
    .clock_enable    (port_enable[PORT_INNER]),
    .in_valid        (switched_valid[PORT_INNER]),
    .in_data         (switched_data[PORT_INNER]),
    .in_credit_taken (switched_taken[PORT_INNER]),
    .fenced          (output_fenced[PORT_INNER]),
    .up              (output_up[PORT_INNER]),
    .credit_left     (credit_left[PORT_INNER]),
    .tx_valid        (inner_tx_valid),
    .tx_flit         (inner_tx_flit),
    .refund          (refund[PORT_INNER]),
    .poison_take     (poison_take[PORT_INNER]),
    .poison_block    (poison_block[PORT_INNER]),
    .busy            (output_busy[PORT_INNER])
  );

  noc_router_output #(
    .NUM_VCS (NUM_VCS)
  ) u_output_fab (
    .clk             (noc_clk),
    .gated_clk       (port_clk[PORT_FAB]),
    .rst_n           (rst_n),
    .clock_enable    (port_enable[PORT_FAB]),
    .in_valid        (switched_valid[PORT_FAB]),
    .in_data         (switched_data[PORT_FAB]),
    .in_credit_taken (switched_taken[PORT_FAB]),
    .fenced          (output_fenced[PORT_FAB]),
    .up              (output_up[PORT_FAB]),
    .credit_left     (credit_left[PORT_FAB]),
    .tx_valid        (resp_valid),
    .tx_flit         (resp_flit),
    .refund          (refund[PORT_FAB]),
    .poison_take     (poison_take[PORT_FAB]),
    .poison_block    (poison_block[PORT_FAB]),
    .busy            (output_busy[PORT_FAB])
  );

  noc_router_output #(
    .NUM_VCS (NUM_VCS)
  ) u_output_mem (
    .clk             (noc_clk),
    .gated_clk       (port_clk[PORT_MEM]),
    .rst_n           (rst_n),
    .clock_enable    (port_enable[PORT_MEM]),
    .in_valid        (switched_valid[PORT_MEM]),
    .in_data         (switched_data[PORT_MEM]),
    .in_credit_taken (switched_taken[PORT_MEM]),
    .fenced          (output_fenced[PORT_MEM]),
    .up              (output_up[PORT_MEM]),
    .credit_left     (credit_left[PORT_MEM]),
    .tx_valid        (mem_tx_valid),
    .tx_flit         (mem_tx_flit),
    .refund          (refund[PORT_MEM]),
    .poison_take     (poison_take[PORT_MEM]),
    .poison_block    (poison_block[PORT_MEM]),
    .busy            (output_busy[PORT_MEM])
  );

  // Fabric adapter
  noc_fab_adapter #(
    .NUM_VCS (NUM_VCS)
  ) u_fab_adapter (
    .noc_clk     (noc_clk),
    .noc_rst_n   (rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_sync_n),
    .scan_en     (scan_en),
    .node_id     ({seg_id, 1'b0, router_id}),
    .fab_awid    (fab_awid),
    .fab_awaddr  (fab_awaddr),
    .fab_awlen   (fab_awlen),
    .fab_awsize  (fab_awsize),
    .fab_awburst (fab_awburst),
    .fab_awvalid (fab_awvalid),
    .fab_awready (fab_awready),
    .fab_wdata   (fab_wdata),
    .fab_wstrb   (fab_wstrb),
    .fab_wlast   (fab_wlast),
    .fab_wvalid  (fab_wvalid),
    .fab_wready  (fab_wready),
    .fab_bid     (fab_bid),
    .fab_bresp   (fab_bresp),
    .fab_bvalid  (fab_bvalid),
    .fab_bready  (fab_bready),
    .fab_arid    (fab_arid),
    .fab_araddr  (fab_araddr),
    .fab_arlen   (fab_arlen),
    .fab_arsize  (fab_arsize),
    .fab_arburst (fab_arburst),
    .fab_arvalid (fab_arvalid),
    .fab_arready (fab_arready),
    .fab_rid     (fab_rid),
    .fab_rdata   (fab_rdata),
    .fab_rresp   (fab_rresp),
    .fab_rlast   (fab_rlast),
    .fab_rvalid  (fab_rvalid),
    .fab_rready  (fab_rready),
    .req_valid   (req_valid),
    .req_flit    (req_flit),
    .req_ready   (req_ready),
    .resp_valid  (resp_valid),
    .resp_flit   (resp_flit),
    .resp_credit (resp_credit),
    .vc_enable   (vc_enable),
    .fab_timeout (fab_timeout),
    .map_base    (map_base),
    .map_mask    (map_mask),
    .map_target  (map_target),
    .map_enable  (map_enable),
    .map_written (map_written),
    .busy        (adapter_busy)
  );

endmodule
