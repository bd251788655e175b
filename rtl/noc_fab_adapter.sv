// Fabric adapter between the router's AXI4 slave port and its fabric input and
// output. Data crosses in eight two-clock macros addressed by slot, while heads go
// one way and completed slots the other through narrow gray-pointer FIFOs. Both
// clocks must be free running, because each side gates its own logic and the
// synchronizers must keep running to wake it.
module noc_fab_adapter
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   scan_en,
  input  logic [NODE_W-1:0]      node_id,

  // AXI4 slave
  input  logic [AXI_ID_W-1:0]    fab_awid,
  input  logic [AXI_ADDR_W-1:0]  fab_awaddr,
  input  logic [7:0]             fab_awlen,
  input  logic [2:0]             fab_awsize,
  input  logic [1:0]             fab_awburst,
  input  logic                   fab_awvalid,
  output logic                   fab_awready,
  input  logic [AXI_DATA_W-1:0]  fab_wdata,
  input  logic [AXI_STRB_W-1:0]  fab_wstrb,
  input  logic                   fab_wlast,
  input  logic                   fab_wvalid,
  output logic                   fab_wready,
  output logic [AXI_ID_W-1:0]    fab_bid,
  output logic [1:0]             fab_bresp,
  output logic                   fab_bvalid,
  input  logic                   fab_bready,
  input  logic [AXI_ID_W-1:0]    fab_arid,
  input  logic [AXI_ADDR_W-1:0]  fab_araddr,
  input  logic [7:0]             fab_arlen,
  input  logic [2:0]             fab_arsize,
  input  logic [1:0]             fab_arburst,
  input  logic                   fab_arvalid,
  output logic                   fab_arready,
  output logic [AXI_ID_W-1:0]    fab_rid,
  output logic [AXI_DATA_W-1:0]  fab_rdata,
  output logic [1:0]             fab_rresp,
  output logic                   fab_rlast,
  output logic                   fab_rvalid,
  input  logic                   fab_rready,

  // Router fabric input and output
  output logic                   req_valid,
  output logic [FLIT_W-1:0]      req_flit,
  input  logic                   req_ready,
  input  logic                   resp_valid,
  input  logic [FLIT_W-1:0]      resp_flit,
  output logic [NUM_VCS-1:0]     resp_credit,

  // Configuration
  input  logic [NUM_VCS-1:0]     vc_enable,
  input  logic [15:0]            fab_timeout,
  input  logic [8*28-1:0]        map_base,
  input  logic [8*28-1:0]        map_mask,
  input  logic [8*NODE_W-1:0]    map_target,
  input  logic [7:0]             map_enable,
  input  logic                   map_written,
  output logic                   busy
);

  localparam int HEAD_W = 120;
  localparam int DONE_W = 8;
  localparam int MAP_W = 8 * 63;

  logic fab_gclk;
  logic noc_gclk;

  // Handshake levels and their synchronized copies
  logic noc_ready;
  logic noc_ready_fab;
  logic fab_ready;
  logic fab_ready_noc;
  logic map_request;
  logic map_request_noc;
  logic map_acknowledge;
  logic map_acknowledge_fab;
  logic map_dirty;
  logic map_dirty_fab;
  logic drain_tick;
  logic drain_tick_fab;
  logic noc_rst_n_fab;

  noc_sync u_noc_ready_sync (
    .clk (fab_clk),
    .d   (noc_ready),
    .q   (noc_ready_fab)
  );

  noc_sync u_fab_ready_sync (
    .clk (noc_clk),
    .d   (fab_ready),
    .q   (fab_ready_noc)
  );

  noc_sync u_map_request_sync (
    .clk (noc_clk),
    .d   (map_request),
    .q   (map_request_noc)
  );

  noc_sync u_map_acknowledge_sync (
    .clk (fab_clk),
    .d   (map_acknowledge),
    .q   (map_acknowledge_fab)
  );

  noc_sync u_map_dirty_sync (
    .clk (fab_clk),
    .d   (map_dirty),
    .q   (map_dirty_fab)
  );

  noc_sync u_drain_tick_sync (
    .clk (fab_clk),
    .d   (drain_tick),
    .q   (drain_tick_fab)
  );

  // The noc side's synchronized reset, so that the fab side can tell a reset of
  // both sides at once from one of either side alone
  noc_sync u_noc_reset_fab_sync (
    .clk (fab_clk),
    .d   (noc_rst_n),
    .q   (noc_rst_n_fab)
  );

  // Map snapshot, held still by the handshake
  logic [MAP_W-1:0] map_snapshot;

  // FIFO resets
  // Each end of a FIFO is reset by the other side's ready and not by its own
  // reset. A pointer that jumped to zero while the other end still ran would
  // look like a FIFO of stale entries, so each end waits for the other to stop.
  logic fab_fifo_rst_n;
  logic noc_fifo_rst_n;

  assign fab_fifo_rst_n = noc_ready_fab;
  assign noc_fifo_rst_n = fab_ready_noc;

  // Head FIFO, fab to noc
  logic              head_push;
  logic [HEAD_W-1:0] head_push_data;
  logic              head_room;
  logic              head_valid;
  logic [HEAD_W-1:0] head_data;
  logic              head_pop;

  noc_cdc_fifo #(
    .WIDTH  (HEAD_W),
    .ADDR_W (2)
  ) u_head_fifo (
    .wclk    (fab_clk),
    .wrst_n  (fab_fifo_rst_n),
    .w_valid (head_push),
    .w_data  (head_push_data),
    .w_ready (head_room),
    .rclk    (noc_clk),
    .rrst_n  (noc_fifo_rst_n),
    .r_valid (head_valid),
    .r_data  (head_data),
    .r_ready (head_pop)
  );

  // Completion FIFO, noc to fab
  // It has an entry for every slot, so a completion never finds it full.
  logic              done_push;
  logic [DONE_W-1:0] done_push_data;
  logic              done_valid;
  logic [DONE_W-1:0] done_data;
  logic              done_pop;
  logic              done_room;

  noc_cdc_fifo #(
    .WIDTH  (DONE_W),
    .ADDR_W (5)
  ) u_done_fifo (
    .wclk    (noc_clk),
    .wrst_n  (noc_fifo_rst_n),
    .w_valid (done_push),
    .w_data  (done_push_data),
    .w_ready (done_room),
    .rclk    (fab_clk),
    .rrst_n  (fab_fifo_rst_n),
    .r_valid (done_valid),
    .r_data  (done_data),
    .r_ready (done_pop)
  );

  // Request data macros, 64 bits of the 256 each
  logic                  request_write;
  logic [5:0]            request_write_address;
  logic                  request_read;
  logic [5:0]            request_read_address;
  logic [AXI_DATA_W-1:0] request_rdata;

  sram_64x64 u_req_data_0 (
    .wclk  (fab_gclk),
    .we    (request_write),
    .waddr (request_write_address),
    .wdata (fab_wdata[63:0]),
    .rclk  (noc_gclk),
    .re    (request_read),
    .raddr (request_read_address),
    .rdata (request_rdata[63:0])
  );

  sram_64x64 u_req_data_1 (
    .wclk  (fab_gclk),
    .we    (request_write),
    .waddr (request_write_address),
    .wdata (fab_wdata[127:64]),
    .rclk  (noc_gclk),
    .re    (request_read),
    .raddr (request_read_address),
    .rdata (request_rdata[127:64])
  );

  sram_64x64 u_req_data_2 (
    .wclk  (fab_gclk),
    .we    (request_write),
    .waddr (request_write_address),
    .wdata (fab_wdata[191:128]),
    .rclk  (noc_gclk),
    .re    (request_read),
    .raddr (request_read_address),
    .rdata (request_rdata[191:128])
  );

  sram_64x64 u_req_data_3 (
    .wclk  (fab_gclk),
    .we    (request_write),
    .waddr (request_write_address),
    .wdata (fab_wdata[255:192]),
    .rclk  (noc_gclk),
    .re    (request_read),
    .raddr (request_read_address),
    .rdata (request_rdata[255:192])
  );

  // Response data macros
  // A response flit carries half an entry, so macros 0 and 1 take the even
  // flits and macros 2 and 3 the odd ones.
  logic                  response_write_low;
  logic                  response_write_high;
  logic [5:0]            response_write_address;
  logic [PAYLOAD_W-1:0]  response_wdata;
  logic                  response_read;
  logic [5:0]            response_read_address;
  logic [AXI_DATA_W-1:0] response_rdata;

  sram_64x64 u_resp_data_0 (
    .wclk  (noc_gclk),
    .we    (response_write_low),
    .waddr (response_write_address),
    .wdata (response_wdata[63:0]),
    .rclk  (fab_gclk),
    .re    (response_read),
    .raddr (response_read_address),
    .rdata (response_rdata[63:0])
  );

  sram_64x64 u_resp_data_1 (
    .wclk  (noc_gclk),
    .we    (response_write_low),
    .waddr (response_write_address),
    .wdata (response_wdata[127:64]),
    .rclk  (fab_gclk),
    .re    (response_read),
    .raddr (response_read_address),
    .rdata (response_rdata[127:64])
  );

  sram_64x64 u_resp_data_2 (
    .wclk  (noc_gclk),
    .we    (response_write_high),
    .waddr (response_write_address),
    .wdata (response_wdata[63:0]),
    .rclk  (fab_gclk),
    .re    (response_read),
    .raddr (response_read_address),
    .rdata (response_rdata[191:128])
  );

  sram_64x64 u_resp_data_3 (
    .wclk  (noc_gclk),
    .we    (response_write_high),
    .waddr (response_write_address),
    .wdata (response_wdata[127:64]),
    .rclk  (fab_gclk),
    .re    (response_read),
    .raddr (response_read_address),
    .rdata (response_rdata[255:192])
  );

  // Fab side
  noc_fab_slave u_slave (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .noc_reset_n      (noc_rst_n_fab),
    .scan_en          (scan_en),
    .fab_gclk         (fab_gclk),
    .fab_awid         (fab_awid),
    .fab_awaddr       (fab_awaddr),
    .fab_awlen        (fab_awlen),
    .fab_awsize       (fab_awsize),
    .fab_awburst      (fab_awburst),
    .fab_awvalid      (fab_awvalid),
    .fab_awready      (fab_awready),
    .fab_wstrb        (fab_wstrb),
    .fab_wvalid       (fab_wvalid),
    .fab_wready       (fab_wready),
    .fab_bid          (fab_bid),
    .fab_bresp        (fab_bresp),
    .fab_bvalid       (fab_bvalid),
    .fab_bready       (fab_bready),
    .fab_arid         (fab_arid),
    .fab_araddr       (fab_araddr),
    .fab_arlen        (fab_arlen),
    .fab_arsize       (fab_arsize),
    .fab_arburst      (fab_arburst),
    .fab_arvalid      (fab_arvalid),
    .fab_arready      (fab_arready),
    .fab_rid          (fab_rid),
    .fab_rdata        (fab_rdata),
    .fab_rresp        (fab_rresp),
    .fab_rlast        (fab_rlast),
    .fab_rvalid       (fab_rvalid),
    .fab_rready       (fab_rready),
    .noc_ready        (noc_ready_fab),
    .fab_ready        (fab_ready),
    .drain_tick       (drain_tick_fab),
    .map_snapshot     (map_snapshot),
    .map_request      (map_request),
    .map_acknowledge  (map_acknowledge_fab),
    .map_dirty        (map_dirty_fab),
    .head_valid       (head_push),
    .head_data        (head_push_data),
    .head_ready       (head_room),
    .response_valid   (done_valid),
    .response_data    (done_data),
    .response_ready   (done_pop),
    .request_write    (request_write),
    .request_address  (request_write_address),
    .response_read    (response_read),
    .response_address (response_read_address),
    .response_rdata   (response_rdata)
  );

  // Noc side
  noc_fab_packet #(
    .NUM_VCS (NUM_VCS)
  ) u_packet (
    .noc_clk             (noc_clk),
    .noc_rst_n           (noc_rst_n),
    .scan_en             (scan_en),
    .noc_gclk            (noc_gclk),
    .node_id             (node_id),
    .req_valid           (req_valid),
    .req_flit            (req_flit),
    .req_ready           (req_ready),
    .resp_valid          (resp_valid),
    .resp_flit           (resp_flit),
    .resp_credit         (resp_credit),
    .vc_enable           (vc_enable),
    .fab_timeout         (fab_timeout),
    .map_base            (map_base),
    .map_mask            (map_mask),
    .map_target          (map_target),
    .map_enable          (map_enable),
    .map_written         (map_written),
    .busy                (busy),
    .fab_ready           (fab_ready_noc),
    .noc_ready           (noc_ready),
    .drain_tick          (drain_tick),
    .map_request         (map_request_noc),
    .map_acknowledge     (map_acknowledge),
    .map_dirty           (map_dirty),
    .map_snapshot        (map_snapshot),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_ready          (head_pop),
    .response_valid      (done_push),
    .response_data       (done_push_data),
    .request_read        (request_read),
    .request_address     (request_read_address),
    .request_rdata       (request_rdata),
    .response_write_low  (response_write_low),
    .response_write_high (response_write_high),
    .response_address    (response_write_address),
    .response_wdata      (response_wdata)
  );

endmodule
