// AXI register slice between a fabric port and its router, every channel registered
module noc_seg_axi_slice
  import noc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Fabric side
  input  logic [AXI_ID_W-1:0]   fabric_awid,
  input  logic [AXI_ADDR_W-1:0] fabric_awaddr,
  input  logic [7:0]            fabric_awlen,
  input  logic [2:0]            fabric_awsize,
  input  logic [1:0]            fabric_awburst,
  input  logic                  fabric_awvalid,
  output logic                  fabric_awready,
  input  logic [AXI_DATA_W-1:0] fabric_wdata,
  input  logic [AXI_STRB_W-1:0] fabric_wstrb,
  input  logic                  fabric_wlast,
  input  logic                  fabric_wvalid,
  output logic                  fabric_wready,
  output logic [AXI_ID_W-1:0]   fabric_bid,
  output logic [1:0]            fabric_bresp,
  output logic                  fabric_bvalid,
  input  logic                  fabric_bready,
  input  logic [AXI_ID_W-1:0]   fabric_arid,
  input  logic [AXI_ADDR_W-1:0] fabric_araddr,
  input  logic [7:0]            fabric_arlen,
  input  logic [2:0]            fabric_arsize,
  input  logic [1:0]            fabric_arburst,
  input  logic                  fabric_arvalid,
  output logic                  fabric_arready,
  output logic [AXI_ID_W-1:0]   fabric_rid,
  output logic [AXI_DATA_W-1:0] fabric_rdata,
  output logic [1:0]            fabric_rresp,
  output logic                  fabric_rlast,
  output logic                  fabric_rvalid,
  input  logic                  fabric_rready,

  // Router side
  output logic [AXI_ID_W-1:0]   router_awid,
  output logic [AXI_ADDR_W-1:0] router_awaddr,
  output logic [7:0]            router_awlen,
  output logic [2:0]            router_awsize,
  output logic [1:0]            router_awburst,
  output logic                  router_awvalid,
  input  logic                  router_awready,
  output logic [AXI_DATA_W-1:0] router_wdata,
  output logic [AXI_STRB_W-1:0] router_wstrb,
  output logic                  router_wlast,
  output logic                  router_wvalid,
  input  logic                  router_wready,
  input  logic [AXI_ID_W-1:0]   router_bid,
  input  logic [1:0]            router_bresp,
  input  logic                  router_bvalid,
  output logic                  router_bready,
  output logic [AXI_ID_W-1:0]   router_arid,
  output logic [AXI_ADDR_W-1:0] router_araddr,
  output logic [7:0]            router_arlen,
  output logic [2:0]            router_arsize,
  output logic [1:0]            router_arburst,
  output logic                  router_arvalid,
  input  logic                  router_arready,
  input  logic [AXI_ID_W-1:0]   router_rid,
  input  logic [AXI_DATA_W-1:0] router_rdata,
  input  logic [1:0]            router_rresp,
  input  logic                  router_rlast,
  input  logic                  router_rvalid,
  output logic                  router_rready
);

  localparam int AW_W = AXI_ID_W + AXI_ADDR_W + 8 + 3 + 2;
  localparam int W_W = AXI_DATA_W + AXI_STRB_W + 1;
  localparam int B_W = AXI_ID_W + 2;
  localparam int AR_W = AW_W;
  localparam int R_W = AXI_ID_W + AXI_DATA_W + 2 + 1;

  // Write address
  noc_seg_axi_channel #(.WIDTH(AW_W)) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fabric_awvalid),
    .in_ready  (fabric_awready),
    .in_data   ({fabric_awid, fabric_awaddr, fabric_awlen, fabric_awsize, fabric_awburst}),
    .out_valid (router_awvalid),
    .out_ready (router_awready),
    .out_data  ({router_awid, router_awaddr, router_awlen, router_awsize, router_awburst})
  );

  // Write data
  noc_seg_axi_channel #(.WIDTH(W_W)) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fabric_wvalid),
    .in_ready  (fabric_wready),
    .in_data   ({fabric_wdata, fabric_wstrb, fabric_wlast}),
    .out_valid (router_wvalid),
    .out_ready (router_wready),
    .out_data  ({router_wdata, router_wstrb, router_wlast})
  );

  // Write response
  noc_seg_axi_channel #(.WIDTH(B_W)) u_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (router_bvalid),
    .in_ready  (router_bready),
    .in_data   ({router_bid, router_bresp}),
    .out_valid (fabric_bvalid),
    .out_ready (fabric_bready),
    .out_data  ({fabric_bid, fabric_bresp})
  );

  // Read address
  noc_seg_axi_channel #(.WIDTH(AR_W)) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fabric_arvalid),
    .in_ready  (fabric_arready),
    .in_data   ({fabric_arid, fabric_araddr, fabric_arlen, fabric_arsize, fabric_arburst}),
    .out_valid (router_arvalid),
    .out_ready (router_arready),
    .out_data  ({router_arid, router_araddr, router_arlen, router_arsize, router_arburst})
  );

  // Read data
  noc_seg_axi_channel #(.WIDTH(R_W)) u_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (router_rvalid),
    .in_ready  (router_rready),
    .in_data   ({router_rid, router_rdata, router_rresp, router_rlast}),
    .out_valid (fabric_rvalid),
    .out_ready (fabric_rready),
    .out_data  ({fabric_rid, fabric_rdata, fabric_rresp, fabric_rlast})
  );

endmodule
