// NoC segment: four routers, the memory partition and the logic between them
module noc_segment
  import noc_pkg::*;
#(
  localparam int NUM_VCS = DEFAULT_NUM_VCS
)
(
  // Clocks and resets
  input  logic                     noc_clk,
  input  logic                     noc_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic                     mc_clk,
  input  logic                     mc_rst_n,

  // Straps
  input  logic [SEG_W-1:0]         seg_id,

  // West link
  input  logic                     west_rx_valid,
  input  logic [FLIT_W-1:0]        west_rx_flit,
  output logic [NUM_VCS-1:0]       west_rx_credit,
  output logic                     west_rx_up,
  output logic                     west_tx_valid,
  output logic [FLIT_W-1:0]        west_tx_flit,
  input  logic [NUM_VCS-1:0]       west_tx_credit,
  input  logic                     west_tx_up,

  // East link
  input  logic                     east_rx_valid,
  input  logic [FLIT_W-1:0]        east_rx_flit,
  output logic [NUM_VCS-1:0]       east_rx_credit,
  output logic                     east_rx_up,
  output logic                     east_tx_valid,
  output logic [FLIT_W-1:0]        east_tx_flit,
  input  logic [NUM_VCS-1:0]       east_tx_credit,
  input  logic                     east_tx_up,

  // Fabric port 0
  input  logic [AXI_ID_W-1:0]      fab0_awid,
  input  logic [AXI_ADDR_W-1:0]    fab0_awaddr,
  input  logic [7:0]               fab0_awlen,
  input  logic [2:0]               fab0_awsize,
  input  logic [1:0]               fab0_awburst,
  input  logic                     fab0_awvalid,
  output logic                     fab0_awready,
  input  logic [AXI_DATA_W-1:0]    fab0_wdata,
  input  logic [AXI_STRB_W-1:0]    fab0_wstrb,
  input  logic                     fab0_wlast,
  input  logic                     fab0_wvalid,
  output logic                     fab0_wready,
  output logic [AXI_ID_W-1:0]      fab0_bid,
  output logic [1:0]               fab0_bresp,
  output logic                     fab0_bvalid,
  input  logic                     fab0_bready,
  input  logic [AXI_ID_W-1:0]      fab0_arid,
  input  logic [AXI_ADDR_W-1:0]    fab0_araddr,
  input  logic [7:0]               fab0_arlen,
  input  logic [2:0]               fab0_arsize,
  input  logic [1:0]               fab0_arburst,
  input  logic                     fab0_arvalid,
  output logic                     fab0_arready,
  output logic [AXI_ID_W-1:0]      fab0_rid,
  output logic [AXI_DATA_W-1:0]    fab0_rdata,
  output logic [1:0]               fab0_rresp,
  output logic                     fab0_rlast,
  output logic                     fab0_rvalid,
  input  logic                     fab0_rready,

  // Fabric port 1
  input  logic [AXI_ID_W-1:0]      fab1_awid,
  input  logic [AXI_ADDR_W-1:0]    fab1_awaddr,
  input  logic [7:0]               fab1_awlen,
  input  logic [2:0]               fab1_awsize,
  input  logic [1:0]               fab1_awburst,
  input  logic                     fab1_awvalid,
  output logic                     fab1_awready,
  input  logic [AXI_DATA_W-1:0]    fab1_wdata,
  input  logic [AXI_STRB_W-1:0]    fab1_wstrb,
  input  logic                     fab1_wlast,
  input  logic                     fab1_wvalid,
  output logic                     fab1_wready,
  output logic [AXI_ID_W-1:0]      fab1_bid,
  output logic [1:0]               fab1_bresp,
  output logic                     fab1_bvalid,
  input  logic                     fab1_bready,
  input  logic [AXI_ID_W-1:0]      fab1_arid,
  input  logic [AXI_ADDR_W-1:0]    fab1_araddr,
  input  logic [7:0]               fab1_arlen,
  input  logic [2:0]               fab1_arsize,
  input  logic [1:0]               fab1_arburst,
  input  logic                     fab1_arvalid,
  output logic                     fab1_arready,
  output logic [AXI_ID_W-1:0]      fab1_rid,
  output logic [AXI_DATA_W-1:0]    fab1_rdata,
  output logic [1:0]               fab1_rresp,
  output logic                     fab1_rlast,
  output logic                     fab1_rvalid,
  input  logic                     fab1_rready,

  // Fabric port 2
  input  logic [AXI_ID_W-1:0]      fab2_awid,
  input  logic [AXI_ADDR_W-1:0]    fab2_awaddr,
  input  logic [7:0]               fab2_awlen,
  input  logic [2:0]               fab2_awsize,
  input  logic [1:0]               fab2_awburst,
  input  logic                     fab2_awvalid,
  output logic                     fab2_awready,
  input  logic [AXI_DATA_W-1:0]    fab2_wdata,
  input  logic [AXI_STRB_W-1:0]    fab2_wstrb,
  input  logic                     fab2_wlast,
  input  logic                     fab2_wvalid,
  output logic                     fab2_wready,
  output logic [AXI_ID_W-1:0]      fab2_bid,
  output logic [1:0]               fab2_bresp,
  output logic                     fab2_bvalid,
  input  logic                     fab2_bready,
  input  logic [AXI_ID_W-1:0]      fab2_arid,
  input  logic [AXI_ADDR_W-1:0]    fab2_araddr,
  input  logic [7:0]               fab2_arlen,
  input  logic [2:0]               fab2_arsize,
  input  logic [1:0]               fab2_arburst,
  input  logic                     fab2_arvalid,
  output logic                     fab2_arready,
  output logic [AXI_ID_W-1:0]      fab2_rid,
  output logic [AXI_DATA_W-1:0]    fab2_rdata,
  output logic [1:0]               fab2_rresp,
  output logic                     fab2_rlast,
  output logic                     fab2_rvalid,
  input  logic                     fab2_rready,

  // Fabric port 3
  input  logic [AXI_ID_W-1:0]      fab3_awid,
  input  logic [AXI_ADDR_W-1:0]    fab3_awaddr,
  input  logic [7:0]               fab3_awlen,
  input  logic [2:0]               fab3_awsize,
  input  logic [1:0]               fab3_awburst,
  input  logic                     fab3_awvalid,
  output logic                     fab3_awready,
  input  logic [AXI_DATA_W-1:0]    fab3_wdata,
  input  logic [AXI_STRB_W-1:0]    fab3_wstrb,
  input  logic                     fab3_wlast,
  input  logic                     fab3_wvalid,
  output logic                     fab3_wready,
  output logic [AXI_ID_W-1:0]      fab3_bid,
  output logic [1:0]               fab3_bresp,
  output logic                     fab3_bvalid,
  input  logic                     fab3_bready,
  input  logic [AXI_ID_W-1:0]      fab3_arid,
  input  logic [AXI_ADDR_W-1:0]    fab3_araddr,
  input  logic [7:0]               fab3_arlen,
  input  logic [2:0]               fab3_arsize,
  input  logic [1:0]               fab3_arburst,
  input  logic                     fab3_arvalid,
  output logic                     fab3_arready,
  output logic [AXI_ID_W-1:0]      fab3_rid,
  output logic [AXI_DATA_W-1:0]    fab3_rdata,
  output logic [1:0]               fab3_rresp,
  output logic                     fab3_rlast,
  output logic                     fab3_rvalid,
  input  logic                     fab3_rready,

  // Controller port
  output logic                     mc_cmd_valid,
  input  logic                     mc_cmd_ready,
  output logic                     mc_cmd_write,
  output logic [LINE_ADDR_W-1:0]   mc_cmd_addr,
  output logic [MC_TAG_W-1:0]      mc_cmd_tag,
  output logic                     mc_wdata_valid,
  input  logic                     mc_wdata_ready,
  output logic [MC_DATA_W-1:0]     mc_wdata,
  output logic [MC_STRB_W-1:0]     mc_wdata_strb,
  output logic                     mc_wdata_last,
  input  logic                     mc_rdata_valid,
  input  logic [MC_DATA_W-1:0]     mc_rdata,
  input  logic [MC_TAG_W-1:0]      mc_rdata_tag,
  input  logic                     mc_rdata_last,
  input  logic                     mc_rdata_err,

  // Scan
  input  logic                     scan_en,
  input  logic [SEGMENT_SCAN_CHAINS-1:0]    scan_in,
  output logic [SEGMENT_SCAN_CHAINS-1:0]    scan_out
);

  // Reset synchronizers for the top's own flops
  logic noc_reset_n;
  logic fab_reset_n;

  noc_reset_sync u_noc_reset_sync (
    .clk       (noc_clk),
    .rst_n_pin (noc_rst_n),
    .rst_n     (noc_reset_n)
  );

  noc_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_pin (fab_rst_n),
    .rst_n     (fab_reset_n)
  );

  logic mc_reset_n;

  noc_reset_sync u_mc_reset_sync (
    .clk       (mc_clk),
    .rst_n_pin (mc_rst_n),
    .rst_n     (mc_reset_n)
  );

  // The edge channels lie up to 460 um from the noc_rst_n pin, too far for one
  // synchronized reset to reach their flops in a cycle, so the link stages and
  // ingress of each edge have their own synchronizer in the edge channel. Edge
  // logic leaves reset within a cycle of the rest.
  logic west_reset_n;
  logic east_reset_n;

  noc_reset_sync u_west_reset_sync (
    .clk       (noc_clk),
    .rst_n_pin (noc_rst_n),
    .rst_n     (west_reset_n)
  );

  noc_reset_sync u_east_reset_sync (
    .clk       (noc_clk),
    .rst_n_pin (noc_rst_n),
    .rst_n     (east_reset_n)
  );

  // Link channels, named by sender and receiver
  logic                  west_stage_to_r0_valid;
  logic [FLIT_W-1:0]     west_stage_to_r0_flit;
  logic [NUM_VCS-1:0]    west_stage_to_r0_credit;
  logic                  west_stage_to_r0_up;
  logic                  r0_to_west_stage_valid;
  logic [FLIT_W-1:0]     r0_to_west_stage_flit;
  logic [NUM_VCS-1:0]    r0_to_west_stage_credit;
  logic                  r0_to_west_stage_up;

  logic                  r0_to_r1_valid;
  logic [FLIT_W-1:0]     r0_to_r1_flit;
  logic [NUM_VCS-1:0]    r0_to_r1_credit;
  logic                  r0_to_r1_up;
  logic                  r1_to_r0_valid;
  logic [FLIT_W-1:0]     r1_to_r0_flit;
  logic [NUM_VCS-1:0]    r1_to_r0_credit;
  logic                  r1_to_r0_up;

  logic                  r1_to_r2_valid;
  logic [FLIT_W-1:0]     r1_to_r2_flit;
  logic [NUM_VCS-1:0]    r1_to_r2_credit;
  logic                  r1_to_r2_up;
  logic                  r2_to_r1_valid;
  logic [FLIT_W-1:0]     r2_to_r1_flit;
  logic [NUM_VCS-1:0]    r2_to_r1_credit;
  logic                  r2_to_r1_up;

  logic                  r2_to_r3_valid;
  logic [FLIT_W-1:0]     r2_to_r3_flit;
  logic [NUM_VCS-1:0]    r2_to_r3_credit;
  logic                  r2_to_r3_up;
  logic                  r3_to_r2_valid;
  logic [FLIT_W-1:0]     r3_to_r2_flit;
  logic [NUM_VCS-1:0]    r3_to_r2_credit;
  logic                  r3_to_r2_up;

  logic                  east_stage_to_r3_valid;
  logic [FLIT_W-1:0]     east_stage_to_r3_flit;
  logic [NUM_VCS-1:0]    east_stage_to_r3_credit;
  logic                  east_stage_to_r3_up;
  logic                  r3_to_east_stage_valid;
  logic [FLIT_W-1:0]     r3_to_east_stage_flit;
  logic [NUM_VCS-1:0]    r3_to_east_stage_credit;
  logic                  r3_to_east_stage_up;

  logic                  r0_to_mem_stage_valid;
  logic [FLIT_W-1:0]     r0_to_mem_stage_flit;
  logic [NUM_VCS-1:0]    r0_to_mem_stage_credit;
  logic                  r0_to_mem_stage_up;
  logic                  mem_stage_to_mem0_valid;
  logic [FLIT_W-1:0]     mem_stage_to_mem0_flit;
  logic [NUM_VCS-1:0]    mem_stage_to_mem0_credit;
  logic                  mem_stage_to_mem0_up;
  logic                  mem0_to_mem_stage_valid;
  logic [FLIT_W-1:0]     mem0_to_mem_stage_flit;
  logic [NUM_VCS-1:0]    mem0_to_mem_stage_credit;
  logic                  mem0_to_mem_stage_up;
  logic                  mem_stage_to_r0_valid;
  logic [FLIT_W-1:0]     mem_stage_to_r0_flit;
  logic [NUM_VCS-1:0]    mem_stage_to_r0_credit;
  logic                  mem_stage_to_r0_up;

  logic                  r3_to_mem_stage_valid;
  logic [FLIT_W-1:0]     r3_to_mem_stage_flit;
  logic [NUM_VCS-1:0]    r3_to_mem_stage_credit;
  logic                  r3_to_mem_stage_up;
  logic                  mem_stage_to_mem3_valid;
  logic [FLIT_W-1:0]     mem_stage_to_mem3_flit;
  logic [NUM_VCS-1:0]    mem_stage_to_mem3_credit;
  logic                  mem_stage_to_mem3_up;
  logic                  mem3_to_mem_stage_valid;
  logic [FLIT_W-1:0]     mem3_to_mem_stage_flit;
  logic [NUM_VCS-1:0]    mem3_to_mem_stage_credit;
  logic                  mem3_to_mem_stage_up;
  logic                  mem_stage_to_r3_valid;
  logic [FLIT_W-1:0]     mem_stage_to_r3_flit;
  logic [NUM_VCS-1:0]    mem_stage_to_r3_credit;
  logic                  mem_stage_to_r3_up;

  logic                  r1_to_mem_valid;
  logic [FLIT_W-1:0]     r1_to_mem_flit;
  logic [NUM_VCS-1:0]    r1_to_mem_credit;
  logic                  r1_to_mem_up;
  logic                  mem_to_r1_valid;
  logic [FLIT_W-1:0]     mem_to_r1_flit;
  logic [NUM_VCS-1:0]    mem_to_r1_credit;
  logic                  mem_to_r1_up;

  logic                  r2_to_mem_valid;
  logic [FLIT_W-1:0]     r2_to_mem_flit;
  logic [NUM_VCS-1:0]    r2_to_mem_credit;
  logic                  r2_to_mem_up;
  logic                  mem_to_r2_valid;
  logic [FLIT_W-1:0]     mem_to_r2_flit;
  logic [NUM_VCS-1:0]    mem_to_r2_credit;
  logic                  mem_to_r2_up;

  // Segment strap copies
  logic [SEG_W-1:0]      seg_id_centre;
  logic [SEG_W-1:0]      seg_id_west;
  logic [SEG_W-1:0]      seg_id_east;
  logic [SEG_W-1:0]      seg_id_router0;
  logic [SEG_W-1:0]      seg_id_router1;
  logic [SEG_W-1:0]      seg_id_router2;
  logic [SEG_W-1:0]      seg_id_router3;
  logic [SEG_W-1:0]      seg_id_mem;

  // Configuration ingress outputs
  logic                  west_router_valid;
  logic [NUM_VCS-1:0]    west_router_credit;
  logic                  east_router_valid;
  logic [NUM_VCS-1:0]    east_router_credit;
  logic                  west_request_valid;
  logic [LOCAL_W-1:0]    west_request_target;
  logic [CFG_ADDR_W-1:0] west_request_addr;
  logic [CFG_DATA_W-1:0] west_request_data;
  logic                  east_request_valid;
  logic [LOCAL_W-1:0]    east_request_target;
  logic [CFG_ADDR_W-1:0] east_request_addr;
  logic [CFG_DATA_W-1:0] east_request_data;
  logic                  east_request_done;

  // Configuration requests half way to the arbiter
  logic                  west_hop_valid;
  logic [LOCAL_W-1:0]    west_hop_target;
  logic [CFG_ADDR_W-1:0] west_hop_addr;
  logic [CFG_DATA_W-1:0] west_hop_data;
  logic                  east_hop_valid;
  logic [LOCAL_W-1:0]    east_hop_target;
  logic [CFG_ADDR_W-1:0] east_hop_addr;
  logic [CFG_DATA_W-1:0] east_hop_data;
  logic                  east_hop_done;

  // Configuration bus and its stages towards the partitions
  logic [4:0]            cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic [1:0]            cfg_west_valid;
  logic [CFG_ADDR_W-1:0] cfg_west_addr;
  logic [CFG_DATA_W-1:0] cfg_west_data;
  logic                  cfg_router0_valid;
  logic [CFG_ADDR_W-1:0] cfg_router0_addr;
  logic [CFG_DATA_W-1:0] cfg_router0_data;
  logic [1:0]            cfg_east_valid;
  logic [CFG_ADDR_W-1:0] cfg_east_addr;
  logic [CFG_DATA_W-1:0] cfg_east_data;
  logic                  cfg_router3_valid;
  logic [CFG_ADDR_W-1:0] cfg_router3_addr;
  logic [CFG_DATA_W-1:0] cfg_router3_data;

  // Controller port between the memory partition and its slice
  logic                   mem_cmd_valid;
  logic                   mem_cmd_ready;
  logic                   mem_cmd_write;
  logic [LINE_ADDR_W-1:0] mem_cmd_addr;
  logic [MC_TAG_W-1:0]    mem_cmd_tag;
  logic                   mem_wdata_valid;
  logic                   mem_wdata_ready;
  logic [MC_DATA_W-1:0]   mem_wdata;
  logic [MC_STRB_W-1:0]   mem_wdata_strb;
  logic                   mem_wdata_last;
  logic                   mem_rdata_valid;
  logic [MC_DATA_W-1:0]   mem_rdata;
  logic [MC_TAG_W-1:0]    mem_rdata_tag;
  logic                   mem_rdata_last;
  logic                   mem_rdata_err;

  // Fabric slices to routers
  logic [AXI_ID_W-1:0]   slice0_awid;
  logic [AXI_ADDR_W-1:0] slice0_awaddr;
  logic [7:0]            slice0_awlen;
  logic [2:0]            slice0_awsize;
  logic [1:0]            slice0_awburst;
  logic                  slice0_awvalid;
  logic                  slice0_awready;
  logic [AXI_DATA_W-1:0] slice0_wdata;
  logic [AXI_STRB_W-1:0] slice0_wstrb;
  logic                  slice0_wlast;
  logic                  slice0_wvalid;
  logic                  slice0_wready;
  logic [AXI_ID_W-1:0]   slice0_bid;
  logic [1:0]            slice0_bresp;
  logic                  slice0_bvalid;
  logic                  slice0_bready;
  logic [AXI_ID_W-1:0]   slice0_arid;
  logic [AXI_ADDR_W-1:0] slice0_araddr;
  logic [7:0]            slice0_arlen;
  logic [2:0]            slice0_arsize;
  logic [1:0]            slice0_arburst;
  logic                  slice0_arvalid;
  logic                  slice0_arready;
  logic [AXI_ID_W-1:0]   slice0_rid;
  logic [AXI_DATA_W-1:0] slice0_rdata;
  logic [1:0]            slice0_rresp;
  logic                  slice0_rlast;
  logic                  slice0_rvalid;
  logic                  slice0_rready;

  logic [AXI_ID_W-1:0]   slice1_awid;
  logic [AXI_ADDR_W-1:0] slice1_awaddr;
  logic [7:0]            slice1_awlen;
  logic [2:0]            slice1_awsize;
  logic [1:0]            slice1_awburst;
  logic                  slice1_awvalid;
  logic                  slice1_awready;
  logic [AXI_DATA_W-1:0] slice1_wdata;
  logic [AXI_STRB_W-1:0] slice1_wstrb;
  logic                  slice1_wlast;
  logic                  slice1_wvalid;
  logic                  slice1_wready;
  logic [AXI_ID_W-1:0]   slice1_bid;
  logic [1:0]            slice1_bresp;
  logic                  slice1_bvalid;
  logic                  slice1_bready;
  logic [AXI_ID_W-1:0]   slice1_arid;
  logic [AXI_ADDR_W-1:0] slice1_araddr;
  logic [7:0]            slice1_arlen;
  logic [2:0]            slice1_arsize;
  logic [1:0]            slice1_arburst;
  logic                  slice1_arvalid;
  logic                  slice1_arready;
  logic [AXI_ID_W-1:0]   slice1_rid;
  logic [AXI_DATA_W-1:0] slice1_rdata;
  logic [1:0]            slice1_rresp;
  logic                  slice1_rlast;
  logic                  slice1_rvalid;
  logic                  slice1_rready;

  logic [AXI_ID_W-1:0]   slice2_awid;
  logic [AXI_ADDR_W-1:0] slice2_awaddr;
  logic [7:0]            slice2_awlen;
  logic [2:0]            slice2_awsize;
  logic [1:0]            slice2_awburst;
  logic                  slice2_awvalid;
  logic                  slice2_awready;
  logic [AXI_DATA_W-1:0] slice2_wdata;
  logic [AXI_STRB_W-1:0] slice2_wstrb;
  logic                  slice2_wlast;
  logic                  slice2_wvalid;
  logic                  slice2_wready;
  logic [AXI_ID_W-1:0]   slice2_bid;
  logic [1:0]            slice2_bresp;
  logic                  slice2_bvalid;
  logic                  slice2_bready;
  logic [AXI_ID_W-1:0]   slice2_arid;
  logic [AXI_ADDR_W-1:0] slice2_araddr;
  logic [7:0]            slice2_arlen;
  logic [2:0]            slice2_arsize;
  logic [1:0]            slice2_arburst;
  logic                  slice2_arvalid;
  logic                  slice2_arready;
  logic [AXI_ID_W-1:0]   slice2_rid;
  logic [AXI_DATA_W-1:0] slice2_rdata;
  logic [1:0]            slice2_rresp;
  logic                  slice2_rlast;
  logic                  slice2_rvalid;
  logic                  slice2_rready;

  logic [AXI_ID_W-1:0]   slice3_awid;
  logic [AXI_ADDR_W-1:0] slice3_awaddr;
  logic [7:0]            slice3_awlen;
  logic [2:0]            slice3_awsize;
  logic [1:0]            slice3_awburst;
  logic                  slice3_awvalid;
  logic                  slice3_awready;
  logic [AXI_DATA_W-1:0] slice3_wdata;
  logic [AXI_STRB_W-1:0] slice3_wstrb;
  logic                  slice3_wlast;
  logic                  slice3_wvalid;
  logic                  slice3_wready;
  logic [AXI_ID_W-1:0]   slice3_bid;
  logic [1:0]            slice3_bresp;
  logic                  slice3_bvalid;
  logic                  slice3_bready;
  logic [AXI_ID_W-1:0]   slice3_arid;
  logic [AXI_ADDR_W-1:0] slice3_araddr;
  logic [7:0]            slice3_arlen;
  logic [2:0]            slice3_arsize;
  logic [1:0]            slice3_arburst;
  logic                  slice3_arvalid;
  logic                  slice3_arready;
  logic [AXI_ID_W-1:0]   slice3_rid;
  logic [AXI_DATA_W-1:0] slice3_rdata;
  logic [1:0]            slice3_rresp;
  logic                  slice3_rlast;
  logic                  slice3_rvalid;
  logic                  slice3_rready;

  // West edge
  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_west_rx_stage (
    .clk             (noc_clk),
    .rst_n           (west_reset_n),
    .scan_en         (scan_en),
    .in_valid        (west_rx_valid),
    .in_flit         (west_rx_flit),
    .in_credit       (west_rx_credit),
    .in_up           (west_rx_up),
    .out_valid       (west_stage_to_r0_valid),
    .out_flit        (west_stage_to_r0_flit),
    .out_credit      (west_stage_to_r0_credit),
    .out_up          (west_stage_to_r0_up)
  );

  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_west_tx_stage (
    .clk             (noc_clk),
    .rst_n           (west_reset_n),
    .scan_en         (scan_en),
    .in_valid        (r0_to_west_stage_valid),
    .in_flit         (r0_to_west_stage_flit),
    .in_credit       (r0_to_west_stage_credit),
    .in_up           (r0_to_west_stage_up),
    .out_valid       (west_tx_valid),
    .out_flit        (west_tx_flit),
    .out_credit      (west_tx_credit),
    .out_up          (west_tx_up)
  );

  // East edge
  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_east_rx_stage (
    .clk             (noc_clk),
    .rst_n           (east_reset_n),
    .scan_en         (scan_en),
    .in_valid        (east_rx_valid),
    .in_flit         (east_rx_flit),
    .in_credit       (east_rx_credit),
    .in_up           (east_rx_up),
    .out_valid       (east_stage_to_r3_valid),
    .out_flit        (east_stage_to_r3_flit),
    .out_credit      (east_stage_to_r3_credit),
    .out_up          (east_stage_to_r3_up)
  );

  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_east_tx_stage (
    .clk             (noc_clk),
    .rst_n           (east_reset_n),
    .scan_en         (scan_en),
    .in_valid        (r3_to_east_stage_valid),
    .in_flit         (r3_to_east_stage_flit),
    .in_credit       (r3_to_east_stage_credit),
    .in_up           (r3_to_east_stage_up),
    .out_valid       (east_tx_valid),
    .out_flit        (east_tx_flit),
    .out_credit      (east_tx_credit),
    .out_up          (east_tx_up)
  );

  // Memory links of routers 0 and 3
  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_mem0_req_stage (
    .clk             (noc_clk),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .in_valid        (r0_to_mem_stage_valid),
    .in_flit         (r0_to_mem_stage_flit),
    .in_credit       (r0_to_mem_stage_credit),
    .in_up           (r0_to_mem_stage_up),
    .out_valid       (mem_stage_to_mem0_valid),
    .out_flit        (mem_stage_to_mem0_flit),
    .out_credit      (mem_stage_to_mem0_credit),
    .out_up          (mem_stage_to_mem0_up)
  );

  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_mem0_rsp_stage (
    .clk             (noc_clk),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .in_valid        (mem0_to_mem_stage_valid),
    .in_flit         (mem0_to_mem_stage_flit),
    .in_credit       (mem0_to_mem_stage_credit),
    .in_up           (mem0_to_mem_stage_up),
    .out_valid       (mem_stage_to_r0_valid),
    .out_flit        (mem_stage_to_r0_flit),
    .out_credit      (mem_stage_to_r0_credit),
    .out_up          (mem_stage_to_r0_up)
  );

  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_mem3_req_stage (
    .clk             (noc_clk),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .in_valid        (r3_to_mem_stage_valid),
    .in_flit         (r3_to_mem_stage_flit),
    .in_credit       (r3_to_mem_stage_credit),
    .in_up           (r3_to_mem_stage_up),
    .out_valid       (mem_stage_to_mem3_valid),
    .out_flit        (mem_stage_to_mem3_flit),
    .out_credit      (mem_stage_to_mem3_credit),
    .out_up          (mem_stage_to_mem3_up)
  );

  noc_seg_link_stage #(.NUM_VCS(NUM_VCS)) u_mem3_rsp_stage (
    .clk             (noc_clk),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .in_valid        (mem3_to_mem_stage_valid),
    .in_flit         (mem3_to_mem_stage_flit),
    .in_credit       (mem3_to_mem_stage_credit),
    .in_up           (mem3_to_mem_stage_up),
    .out_valid       (mem_stage_to_r3_valid),
    .out_flit        (mem_stage_to_r3_flit),
    .out_credit      (mem_stage_to_r3_credit),
    .out_up          (mem_stage_to_r3_up)
  );

  // Segment strap
  // The strap reaches users at both ends of the die, so it is registered near its
  // pin, again half way to each end and once more beside each user. It is static,
  // and the stages fill while reset is asserted.
  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_pin (
    .clk       (noc_clk),
    .in_strap  (seg_id),
    .out_strap (seg_id_centre)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_west (
    .clk       (noc_clk),
    .in_strap  (seg_id_centre),
    .out_strap (seg_id_west)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_east (
    .clk       (noc_clk),
    .in_strap  (seg_id_centre),
    .out_strap (seg_id_east)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_router0 (
    .clk       (noc_clk),
    .in_strap  (seg_id_west),
    .out_strap (seg_id_router0)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_router1 (
    .clk       (noc_clk),
    .in_strap  (seg_id_west),
    .out_strap (seg_id_router1)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_router2 (
    .clk       (noc_clk),
    .in_strap  (seg_id_east),
    .out_strap (seg_id_router2)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_router3 (
    .clk       (noc_clk),
    .in_strap  (seg_id_east),
    .out_strap (seg_id_router3)
  );

  noc_seg_strap_stage #(.WIDTH(SEG_W)) u_seg_id_mem (
    .clk       (noc_clk),
    .in_strap  (seg_id_centre),
    .out_strap (seg_id_mem)
  );

  // Configuration ingress
  // An east write keeps the credit of its flit until the arbiter has taken it,
  // so the east side holds as many writes as the neighbour can have in flight on
  // its request VCs. The west write is always taken first and never waits.
  localparam int CFG_EAST_DEPTH = (NUM_VCS / 2) * (64 / NUM_VCS);

  noc_seg_cfg_ingress #(
    .NUM_VCS  (NUM_VCS),
    .CAN_WAIT (1'b0)
  ) u_west_ingress (
    .clk             (noc_clk),
    .rst_n           (west_reset_n),
    .scan_en         (scan_en),
    .seg_id          (seg_id_west),
    .neighbour_up    (r0_to_west_stage_up),
    .in_valid        (west_stage_to_r0_valid),
    .in_flit         (west_stage_to_r0_flit),
    .router_valid    (west_router_valid),
    .router_credit   (west_router_credit),
    .link_credit     (west_stage_to_r0_credit),
    .request_valid   (west_request_valid),
    .request_target  (west_request_target),
    .request_addr    (west_request_addr),
    .request_data    (west_request_data),
    .request_done    (1'b0)
  );

  noc_seg_cfg_ingress #(
    .NUM_VCS     (NUM_VCS),
    .CAN_WAIT    (1'b1),
    .QUEUE_DEPTH (CFG_EAST_DEPTH)
  ) u_east_ingress (
    .clk             (noc_clk),
    .rst_n           (east_reset_n),
    .scan_en         (scan_en),
    .seg_id          (seg_id_east),
    .neighbour_up    (r3_to_east_stage_up),
    .in_valid        (east_stage_to_r3_valid),
    .in_flit         (east_stage_to_r3_flit),
    .router_valid    (east_router_valid),
    .router_credit   (east_router_credit),
    .link_credit     (east_stage_to_r3_credit),
    .request_valid   (east_request_valid),
    .request_target  (east_request_target),
    .request_addr    (east_request_addr),
    .request_data    (east_request_data),
    .request_done    (east_request_done)
  );

  // Requests to the arbiter
  // Each edge is about 400 um from the arbiter, so each way has one stage half way.
  // Both ways have the same length, which keeps the west write first when both
  // edges take one in the same cycle.
  noc_seg_cfg_stage #(
    .VALID_W (1),
    .DATA_W  (LOCAL_W + CFG_ADDR_W + CFG_DATA_W)
  ) u_cfg_west_hop (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (west_request_valid),
    .in_data   ({west_request_target, west_request_addr, west_request_data}),
    .in_done   (),
    .out_valid (west_hop_valid),
    .out_data  ({west_hop_target, west_hop_addr, west_hop_data}),
    .out_done  (1'b0)
  );

  noc_seg_cfg_stage #(
    .VALID_W     (1),
    .DATA_W      (LOCAL_W + CFG_ADDR_W + CFG_DATA_W),
    .RETURN_DONE (1'b1)
  ) u_cfg_east_hop (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (east_request_valid),
    .in_data   ({east_request_target, east_request_addr, east_request_data}),
    .in_done   (east_request_done),
    .out_valid (east_hop_valid),
    .out_data  ({east_hop_target, east_hop_addr, east_hop_data}),
    .out_done  (east_hop_done)
  );

  // Arbiter
  noc_seg_cfg_bus #(
    .EAST_DEPTH (CFG_EAST_DEPTH)
  ) u_cfg_bus (
    .clk          (noc_clk),
    .rst_n        (noc_reset_n),
    .west_valid   (west_hop_valid),
    .west_target  (west_hop_target),
    .west_addr    (west_hop_addr),
    .west_data    (west_hop_data),
    .east_valid   (east_hop_valid),
    .east_target  (east_hop_target),
    .east_addr    (east_hop_addr),
    .east_data    (east_hop_data),
    .east_done    (east_hop_done),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // Bus stages
  // The memory partition is read straight from the arbiter. Routers 1 and 2 are
  // about 200 um away and get one stage, routers 0 and 3 about 370 um and get two.
  // Every partition sees its writes in the order they were taken.
  noc_seg_cfg_stage #(
    .VALID_W (2),
    .DATA_W  (CFG_ADDR_W + CFG_DATA_W)
  ) u_cfg_bus_west (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (cfg_valid[1:0]),
    .in_data   ({cfg_addr, cfg_data}),
    .in_done   (),
    .out_valid (cfg_west_valid),
    .out_data  ({cfg_west_addr, cfg_west_data}),
    .out_done  (1'b0)
  );

  noc_seg_cfg_stage #(
    .VALID_W (1),
    .DATA_W  (CFG_ADDR_W + CFG_DATA_W)
  ) u_cfg_bus_router0 (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (cfg_west_valid[0]),
    .in_data   ({cfg_west_addr, cfg_west_data}),
    .in_done   (),
    .out_valid (cfg_router0_valid),
    .out_data  ({cfg_router0_addr, cfg_router0_data}),
    .out_done  (1'b0)
  );

  noc_seg_cfg_stage #(
    .VALID_W (2),
    .DATA_W  (CFG_ADDR_W + CFG_DATA_W)
  ) u_cfg_bus_east (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (cfg_valid[3:2]),
    .in_data   ({cfg_addr, cfg_data}),
    .in_done   (),
    .out_valid (cfg_east_valid),
    .out_data  ({cfg_east_addr, cfg_east_data}),
    .out_done  (1'b0)
  );

  noc_seg_cfg_stage #(
    .VALID_W (1),
    .DATA_W  (CFG_ADDR_W + CFG_DATA_W)
  ) u_cfg_bus_router3 (
    .clk       (noc_clk),
    .rst_n     (noc_reset_n),
    .in_valid  (cfg_east_valid[1]),
    .in_data   ({cfg_east_addr, cfg_east_data}),
    .in_done   (),
    .out_valid (cfg_router3_valid),
    .out_data  ({cfg_router3_addr, cfg_router3_data}),
    .out_done  (1'b0)
  );

  // Fabric register slices
  noc_seg_axi_slice u_fab_slice0 (
    .clk             (fab_clk),
    .rst_n           (fab_reset_n),
    .scan_en         (scan_en),
    .fabric_awid     (fab0_awid),
    .fabric_awaddr   (fab0_awaddr),
    .fabric_awlen    (fab0_awlen),
    .fabric_awsize   (fab0_awsize),
    .fabric_awburst  (fab0_awburst),
    .fabric_awvalid  (fab0_awvalid),
    .fabric_awready  (fab0_awready),
    .fabric_wdata    (fab0_wdata),
    .fabric_wstrb    (fab0_wstrb),
    .fabric_wlast    (fab0_wlast),
    .fabric_wvalid   (fab0_wvalid),
    .fabric_wready   (fab0_wready),
    .fabric_bid      (fab0_bid),
    .fabric_bresp    (fab0_bresp),
    .fabric_bvalid   (fab0_bvalid),
    .fabric_bready   (fab0_bready),
    .fabric_arid     (fab0_arid),
    .fabric_araddr   (fab0_araddr),
    .fabric_arlen    (fab0_arlen),
    .fabric_arsize   (fab0_arsize),
    .fabric_arburst  (fab0_arburst),
    .fabric_arvalid  (fab0_arvalid),
    .fabric_arready  (fab0_arready),
    .fabric_rid      (fab0_rid),
    .fabric_rdata    (fab0_rdata),
    .fabric_rresp    (fab0_rresp),
    .fabric_rlast    (fab0_rlast),
    .fabric_rvalid   (fab0_rvalid),
    .fabric_rready   (fab0_rready),
    .router_awid     (slice0_awid),
    .router_awaddr   (slice0_awaddr),
    .router_awlen    (slice0_awlen),
    .router_awsize   (slice0_awsize),
    .router_awburst  (slice0_awburst),
    .router_awvalid  (slice0_awvalid),
    .router_awready  (slice0_awready),
    .router_wdata    (slice0_wdata),
    .router_wstrb    (slice0_wstrb),
    .router_wlast    (slice0_wlast),
    .router_wvalid   (slice0_wvalid),
    .router_wready   (slice0_wready),
    .router_bid      (slice0_bid),
    .router_bresp    (slice0_bresp),
    .router_bvalid   (slice0_bvalid),
    .router_bready   (slice0_bready),
    .router_arid     (slice0_arid),
    .router_araddr   (slice0_araddr),
    .router_arlen    (slice0_arlen),
    .router_arsize   (slice0_arsize),
    .router_arburst  (slice0_arburst),
    .router_arvalid  (slice0_arvalid),
    .router_arready  (slice0_arready),
    .router_rid      (slice0_rid),
    .router_rdata    (slice0_rdata),
    .router_rresp    (slice0_rresp),
    .router_rlast    (slice0_rlast),
    .router_rvalid   (slice0_rvalid),
    .router_rready   (slice0_rready)
  );

  noc_seg_axi_slice u_fab_slice1 (
    .clk             (fab_clk),
    .rst_n           (fab_reset_n),
    .scan_en         (scan_en),
    .fabric_awid     (fab1_awid),
    .fabric_awaddr   (fab1_awaddr),
    .fabric_awlen    (fab1_awlen),
    .fabric_awsize   (fab1_awsize),
    .fabric_awburst  (fab1_awburst),
    .fabric_awvalid  (fab1_awvalid),
    .fabric_awready  (fab1_awready),
    .fabric_wdata    (fab1_wdata),
    .fabric_wstrb    (fab1_wstrb),
    .fabric_wlast    (fab1_wlast),
    .fabric_wvalid   (fab1_wvalid),
    .fabric_wready   (fab1_wready),
    .fabric_bid      (fab1_bid),
    .fabric_bresp    (fab1_bresp),
    .fabric_bvalid   (fab1_bvalid),
    .fabric_bready   (fab1_bready),
    .fabric_arid     (fab1_arid),
    .fabric_araddr   (fab1_araddr),
    .fabric_arlen    (fab1_arlen),
    .fabric_arsize   (fab1_arsize),
    .fabric_arburst  (fab1_arburst),
    .fabric_arvalid  (fab1_arvalid),
    .fabric_arready  (fab1_arready),
    .fabric_rid      (fab1_rid),
    .fabric_rdata    (fab1_rdata),
    .fabric_rresp    (fab1_rresp),
    .fabric_rlast    (fab1_rlast),
    .fabric_rvalid   (fab1_rvalid),
    .fabric_rready   (fab1_rready),
    .router_awid     (slice1_awid),
    .router_awaddr   (slice1_awaddr),
    .router_awlen    (slice1_awlen),
    .router_awsize   (slice1_awsize),
    .router_awburst  (slice1_awburst),
    .router_awvalid  (slice1_awvalid),
    .router_awready  (slice1_awready),
    .router_wdata    (slice1_wdata),
    .router_wstrb    (slice1_wstrb),
    .router_wlast    (slice1_wlast),
    .router_wvalid   (slice1_wvalid),
    .router_wready   (slice1_wready),
    .router_bid      (slice1_bid),
    .router_bresp    (slice1_bresp),
    .router_bvalid   (slice1_bvalid),
    .router_bready   (slice1_bready),
    .router_arid     (slice1_arid),
    .router_araddr   (slice1_araddr),
    .router_arlen    (slice1_arlen),
    .router_arsize   (slice1_arsize),
    .router_arburst  (slice1_arburst),
    .router_arvalid  (slice1_arvalid),
    .router_arready  (slice1_arready),
    .router_rid      (slice1_rid),
    .router_rdata    (slice1_rdata),
    .router_rresp    (slice1_rresp),
    .router_rlast    (slice1_rlast),
    .router_rvalid   (slice1_rvalid),
    .router_rready   (slice1_rready)
  );

  noc_seg_axi_slice u_fab_slice2 (
    .clk             (fab_clk),
    .rst_n           (fab_reset_n),
    .scan_en         (scan_en),
    .fabric_awid     (fab2_awid),
    .fabric_awaddr   (fab2_awaddr),
    .fabric_awlen    (fab2_awlen),
    .fabric_awsize   (fab2_awsize),
    .fabric_awburst  (fab2_awburst),
    .fabric_awvalid  (fab2_awvalid),
    .fabric_awready  (fab2_awready),
    .fabric_wdata    (fab2_wdata),
    .fabric_wstrb    (fab2_wstrb),
    .fabric_wlast    (fab2_wlast),
    .fabric_wvalid   (fab2_wvalid),
    .fabric_wready   (fab2_wready),
    .fabric_bid      (fab2_bid),
    .fabric_bresp    (fab2_bresp),
    .fabric_bvalid   (fab2_bvalid),
    .fabric_bready   (fab2_bready),
    .fabric_arid     (fab2_arid),
    .fabric_araddr   (fab2_araddr),
    .fabric_arlen    (fab2_arlen),
    .fabric_arsize   (fab2_arsize),
    .fabric_arburst  (fab2_arburst),
    .fabric_arvalid  (fab2_arvalid),
    .fabric_arready  (fab2_arready),
    .fabric_rid      (fab2_rid),
    .fabric_rdata    (fab2_rdata),
    .fabric_rresp    (fab2_rresp),
    .fabric_rlast    (fab2_rlast),
    .fabric_rvalid   (fab2_rvalid),
    .fabric_rready   (fab2_rready),
    .router_awid     (slice2_awid),
    .router_awaddr   (slice2_awaddr),
    .router_awlen    (slice2_awlen),
    .router_awsize   (slice2_awsize),
    .router_awburst  (slice2_awburst),
    .router_awvalid  (slice2_awvalid),
    .router_awready  (slice2_awready),
    .router_wdata    (slice2_wdata),
    .router_wstrb    (slice2_wstrb),
    .router_wlast    (slice2_wlast),
    .router_wvalid   (slice2_wvalid),
    .router_wready   (slice2_wready),
    .router_bid      (slice2_bid),
    .router_bresp    (slice2_bresp),
    .router_bvalid   (slice2_bvalid),
    .router_bready   (slice2_bready),
    .router_arid     (slice2_arid),
    .router_araddr   (slice2_araddr),
    .router_arlen    (slice2_arlen),
    .router_arsize   (slice2_arsize),
    .router_arburst  (slice2_arburst),
    .router_arvalid  (slice2_arvalid),
    .router_arready  (slice2_arready),
    .router_rid      (slice2_rid),
    .router_rdata    (slice2_rdata),
    .router_rresp    (slice2_rresp),
    .router_rlast    (slice2_rlast),
    .router_rvalid   (slice2_rvalid),
    .router_rready   (slice2_rready)
  );

  noc_seg_axi_slice u_fab_slice3 (
    .clk             (fab_clk),
    .rst_n           (fab_reset_n),
    .scan_en         (scan_en),
    .fabric_awid     (fab3_awid),
    .fabric_awaddr   (fab3_awaddr),
    .fabric_awlen    (fab3_awlen),
    .fabric_awsize   (fab3_awsize),
    .fabric_awburst  (fab3_awburst),
    .fabric_awvalid  (fab3_awvalid),
    .fabric_awready  (fab3_awready),
    .fabric_wdata    (fab3_wdata),
    .fabric_wstrb    (fab3_wstrb),
    .fabric_wlast    (fab3_wlast),
    .fabric_wvalid   (fab3_wvalid),
    .fabric_wready   (fab3_wready),
    .fabric_bid      (fab3_bid),
    .fabric_bresp    (fab3_bresp),
    .fabric_bvalid   (fab3_bvalid),
    .fabric_bready   (fab3_bready),
    .fabric_arid     (fab3_arid),
    .fabric_araddr   (fab3_araddr),
    .fabric_arlen    (fab3_arlen),
    .fabric_arsize   (fab3_arsize),
    .fabric_arburst  (fab3_arburst),
    .fabric_arvalid  (fab3_arvalid),
    .fabric_arready  (fab3_arready),
    .fabric_rid      (fab3_rid),
    .fabric_rdata    (fab3_rdata),
    .fabric_rresp    (fab3_rresp),
    .fabric_rlast    (fab3_rlast),
    .fabric_rvalid   (fab3_rvalid),
    .fabric_rready   (fab3_rready),
    .router_awid     (slice3_awid),
    .router_awaddr   (slice3_awaddr),
    .router_awlen    (slice3_awlen),
    .router_awsize   (slice3_awsize),
    .router_awburst  (slice3_awburst),
    .router_awvalid  (slice3_awvalid),
    .router_awready  (slice3_awready),
    .router_wdata    (slice3_wdata),
    .router_wstrb    (slice3_wstrb),
    .router_wlast    (slice3_wlast),
    .router_wvalid   (slice3_wvalid),
    .router_wready   (slice3_wready),
    .router_bid      (slice3_bid),
    .router_bresp    (slice3_bresp),
    .router_bvalid   (slice3_bvalid),
    .router_bready   (slice3_bready),
    .router_arid     (slice3_arid),
    .router_araddr   (slice3_araddr),
    .router_arlen    (slice3_arlen),
    .router_arsize   (slice3_arsize),
    .router_arburst  (slice3_arburst),
    .router_arvalid  (slice3_arvalid),
    .router_arready  (slice3_arready),
    .router_rid      (slice3_rid),
    .router_rdata    (slice3_rdata),
    .router_rresp    (slice3_rresp),
    .router_rlast    (slice3_rlast),
    .router_rvalid   (slice3_rvalid),
    .router_rready   (slice3_rready)
  );

  // Controller port slice
  noc_seg_mc_slice u_mc_slice (
    .clk             (mc_clk),
    .rst_n           (mc_reset_n),
    .scan_en         (scan_en),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (mem_cmd_ready),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_cmd_tag     (mem_cmd_tag),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata       (mem_wdata),
    .mem_wdata_strb  (mem_wdata_strb),
    .mem_wdata_last  (mem_wdata_last),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata       (mem_rdata),
    .mem_rdata_tag   (mem_rdata_tag),
    .mem_rdata_last  (mem_rdata_last),
    .mem_rdata_err   (mem_rdata_err),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_ready    (mc_cmd_ready),
    .mc_cmd_write    (mc_cmd_write),
    .mc_cmd_addr     (mc_cmd_addr),
    .mc_cmd_tag      (mc_cmd_tag),
    .mc_wdata_valid  (mc_wdata_valid),
    .mc_wdata_ready  (mc_wdata_ready),
    .mc_wdata        (mc_wdata),
    .mc_wdata_strb   (mc_wdata_strb),
    .mc_wdata_last   (mc_wdata_last),
    .mc_rdata_valid  (mc_rdata_valid),
    .mc_rdata        (mc_rdata),
    .mc_rdata_tag    (mc_rdata_tag),
    .mc_rdata_last   (mc_rdata_last),
    .mc_rdata_err    (mc_rdata_err)
  );

  // Scan: the top's own chains are stitched in layout
  localparam int MEM_SCAN_LO = 4 * ROUTER_SCAN_CHAINS;
  localparam int TOP_SCAN_LO = MEM_SCAN_LO + MEM_SCAN_CHAINS;

  assign scan_out[TOP_SCAN_LO +: TOP_SCAN_CHAINS] = '0;

  // Routers
  noc_router u_router0 (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .seg_id          (seg_id_router0),
    .router_id       (2'd0),
    .outer_rx_valid  (west_router_valid),
    .outer_rx_flit   (west_stage_to_r0_flit),
    .outer_rx_credit (west_router_credit),
    .outer_rx_up     (west_stage_to_r0_up),
    .outer_tx_valid  (r0_to_west_stage_valid),
    .outer_tx_flit   (r0_to_west_stage_flit),
    .outer_tx_credit (r0_to_west_stage_credit),
    .outer_tx_up     (r0_to_west_stage_up),
    .inner_rx_valid  (r1_to_r0_valid),
    .inner_rx_flit   (r1_to_r0_flit),
    .inner_rx_credit (r1_to_r0_credit),
    .inner_rx_up     (r1_to_r0_up),
    .inner_tx_valid  (r0_to_r1_valid),
    .inner_tx_flit   (r0_to_r1_flit),
    .inner_tx_credit (r0_to_r1_credit),
    .inner_tx_up     (r0_to_r1_up),
    .mem_rx_valid    (mem_stage_to_r0_valid),
    .mem_rx_flit     (mem_stage_to_r0_flit),
    .mem_rx_credit   (mem_stage_to_r0_credit),
    .mem_rx_up       (mem_stage_to_r0_up),
    .mem_tx_valid    (r0_to_mem_stage_valid),
    .mem_tx_flit     (r0_to_mem_stage_flit),
    .mem_tx_credit   (r0_to_mem_stage_credit),
    .mem_tx_up       (r0_to_mem_stage_up),
    .fab_awid        (slice0_awid),
    .fab_awaddr      (slice0_awaddr),
    .fab_awlen       (slice0_awlen),
    .fab_awsize      (slice0_awsize),
    .fab_awburst     (slice0_awburst),
    .fab_awvalid     (slice0_awvalid),
    .fab_awready     (slice0_awready),
    .fab_wdata       (slice0_wdata),
    .fab_wstrb       (slice0_wstrb),
    .fab_wlast       (slice0_wlast),
    .fab_wvalid      (slice0_wvalid),
    .fab_wready      (slice0_wready),
    .fab_bid         (slice0_bid),
    .fab_bresp       (slice0_bresp),
    .fab_bvalid      (slice0_bvalid),
    .fab_bready      (slice0_bready),
    .fab_arid        (slice0_arid),
    .fab_araddr      (slice0_araddr),
    .fab_arlen       (slice0_arlen),
    .fab_arsize      (slice0_arsize),
    .fab_arburst     (slice0_arburst),
    .fab_arvalid     (slice0_arvalid),
    .fab_arready     (slice0_arready),
    .fab_rid         (slice0_rid),
    .fab_rdata       (slice0_rdata),
    .fab_rresp       (slice0_rresp),
    .fab_rlast       (slice0_rlast),
    .fab_rvalid      (slice0_rvalid),
    .fab_rready      (slice0_rready),
    .cfg_valid       (cfg_router0_valid),
    .cfg_addr        (cfg_router0_addr),
    .cfg_data        (cfg_router0_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS]),
    .scan_out        (scan_out[0 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS])
  );

  noc_router u_router1 (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .seg_id          (seg_id_router1),
    .router_id       (2'd1),
    .outer_rx_valid  (r0_to_r1_valid),
    .outer_rx_flit   (r0_to_r1_flit),
    .outer_rx_credit (r0_to_r1_credit),
    .outer_rx_up     (r0_to_r1_up),
    .outer_tx_valid  (r1_to_r0_valid),
    .outer_tx_flit   (r1_to_r0_flit),
    .outer_tx_credit (r1_to_r0_credit),
    .outer_tx_up     (r1_to_r0_up),
    .inner_rx_valid  (r2_to_r1_valid),
    .inner_rx_flit   (r2_to_r1_flit),
    .inner_rx_credit (r2_to_r1_credit),
    .inner_rx_up     (r2_to_r1_up),
    .inner_tx_valid  (r1_to_r2_valid),
    .inner_tx_flit   (r1_to_r2_flit),
    .inner_tx_credit (r1_to_r2_credit),
    .inner_tx_up     (r1_to_r2_up),
    .mem_rx_valid    (mem_to_r1_valid),
    .mem_rx_flit     (mem_to_r1_flit),
    .mem_rx_credit   (mem_to_r1_credit),
    .mem_rx_up       (mem_to_r1_up),
    .mem_tx_valid    (r1_to_mem_valid),
    .mem_tx_flit     (r1_to_mem_flit),
    .mem_tx_credit   (r1_to_mem_credit),
    .mem_tx_up       (r1_to_mem_up),
    .fab_awid        (slice1_awid),
    .fab_awaddr      (slice1_awaddr),
    .fab_awlen       (slice1_awlen),
    .fab_awsize      (slice1_awsize),
    .fab_awburst     (slice1_awburst),
    .fab_awvalid     (slice1_awvalid),
    .fab_awready     (slice1_awready),
    .fab_wdata       (slice1_wdata),
    .fab_wstrb       (slice1_wstrb),
    .fab_wlast       (slice1_wlast),
    .fab_wvalid      (slice1_wvalid),
    .fab_wready      (slice1_wready),
    .fab_bid         (slice1_bid),
    .fab_bresp       (slice1_bresp),
    .fab_bvalid      (slice1_bvalid),
    .fab_bready      (slice1_bready),
    .fab_arid        (slice1_arid),
    .fab_araddr      (slice1_araddr),
    .fab_arlen       (slice1_arlen),
    .fab_arsize      (slice1_arsize),
    .fab_arburst     (slice1_arburst),
    .fab_arvalid     (slice1_arvalid),
    .fab_arready     (slice1_arready),
    .fab_rid         (slice1_rid),
    .fab_rdata       (slice1_rdata),
    .fab_rresp       (slice1_rresp),
    .fab_rlast       (slice1_rlast),
    .fab_rvalid      (slice1_rvalid),
    .fab_rready      (slice1_rready),
    .cfg_valid       (cfg_west_valid[1]),
    .cfg_addr        (cfg_west_addr),
    .cfg_data        (cfg_west_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS]),
    .scan_out        (scan_out[1 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS])
  );

  noc_router u_router2 (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .seg_id          (seg_id_router2),
    .router_id       (2'd2),
    .outer_rx_valid  (r3_to_r2_valid),
    .outer_rx_flit   (r3_to_r2_flit),
    .outer_rx_credit (r3_to_r2_credit),
    .outer_rx_up     (r3_to_r2_up),
    .outer_tx_valid  (r2_to_r3_valid),
    .outer_tx_flit   (r2_to_r3_flit),
    .outer_tx_credit (r2_to_r3_credit),
    .outer_tx_up     (r2_to_r3_up),
    .inner_rx_valid  (r1_to_r2_valid),
    .inner_rx_flit   (r1_to_r2_flit),
    .inner_rx_credit (r1_to_r2_credit),
    .inner_rx_up     (r1_to_r2_up),
    .inner_tx_valid  (r2_to_r1_valid),
    .inner_tx_flit   (r2_to_r1_flit),
    .inner_tx_credit (r2_to_r1_credit),
    .inner_tx_up     (r2_to_r1_up),
    .mem_rx_valid    (mem_to_r2_valid),
    .mem_rx_flit     (mem_to_r2_flit),
    .mem_rx_credit   (mem_to_r2_credit),
    .mem_rx_up       (mem_to_r2_up),
    .mem_tx_valid    (r2_to_mem_valid),
    .mem_tx_flit     (r2_to_mem_flit),
    .mem_tx_credit   (r2_to_mem_credit),
    .mem_tx_up       (r2_to_mem_up),
    .fab_awid        (slice2_awid),
    .fab_awaddr      (slice2_awaddr),
    .fab_awlen       (slice2_awlen),
    .fab_awsize      (slice2_awsize),
    .fab_awburst     (slice2_awburst),
    .fab_awvalid     (slice2_awvalid),
    .fab_awready     (slice2_awready),
    .fab_wdata       (slice2_wdata),
    .fab_wstrb       (slice2_wstrb),
    .fab_wlast       (slice2_wlast),
    .fab_wvalid      (slice2_wvalid),
    .fab_wready      (slice2_wready),
    .fab_bid         (slice2_bid),
    .fab_bresp       (slice2_bresp),
    .fab_bvalid      (slice2_bvalid),
    .fab_bready      (slice2_bready),
    .fab_arid        (slice2_arid),
    .fab_araddr      (slice2_araddr),
    .fab_arlen       (slice2_arlen),
    .fab_arsize      (slice2_arsize),
    .fab_arburst     (slice2_arburst),
    .fab_arvalid     (slice2_arvalid),
    .fab_arready     (slice2_arready),
    .fab_rid         (slice2_rid),
    .fab_rdata       (slice2_rdata),
    .fab_rresp       (slice2_rresp),
    .fab_rlast       (slice2_rlast),
    .fab_rvalid      (slice2_rvalid),
    .fab_rready      (slice2_rready),
    .cfg_valid       (cfg_east_valid[0]),
    .cfg_addr        (cfg_east_addr),
    .cfg_data        (cfg_east_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS]),
    .scan_out        (scan_out[2 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS])
  );

  noc_router u_router3 (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .seg_id          (seg_id_router3),
    .router_id       (2'd3),
    .outer_rx_valid  (east_router_valid),
    .outer_rx_flit   (east_stage_to_r3_flit),
    .outer_rx_credit (east_router_credit),
    .outer_rx_up     (east_stage_to_r3_up),
    .outer_tx_valid  (r3_to_east_stage_valid),
    .outer_tx_flit   (r3_to_east_stage_flit),
    .outer_tx_credit (r3_to_east_stage_credit),
    .outer_tx_up     (r3_to_east_stage_up),
    .inner_rx_valid  (r2_to_r3_valid),
    .inner_rx_flit   (r2_to_r3_flit),
    .inner_rx_credit (r2_to_r3_credit),
    .inner_rx_up     (r2_to_r3_up),
    .inner_tx_valid  (r3_to_r2_valid),
    .inner_tx_flit   (r3_to_r2_flit),
    .inner_tx_credit (r3_to_r2_credit),
    .inner_tx_up     (r3_to_r2_up),
    .mem_rx_valid    (mem_stage_to_r3_valid),
    .mem_rx_flit     (mem_stage_to_r3_flit),
    .mem_rx_credit   (mem_stage_to_r3_credit),
    .mem_rx_up       (mem_stage_to_r3_up),
    .mem_tx_valid    (r3_to_mem_stage_valid),
    .mem_tx_flit     (r3_to_mem_stage_flit),
    .mem_tx_credit   (r3_to_mem_stage_credit),
    .mem_tx_up       (r3_to_mem_stage_up),
    .fab_awid        (slice3_awid),
    .fab_awaddr      (slice3_awaddr),
    .fab_awlen       (slice3_awlen),
    .fab_awsize      (slice3_awsize),
    .fab_awburst     (slice3_awburst),
    .fab_awvalid     (slice3_awvalid),
    .fab_awready     (slice3_awready),
    .fab_wdata       (slice3_wdata),
    .fab_wstrb       (slice3_wstrb),
    .fab_wlast       (slice3_wlast),
    .fab_wvalid      (slice3_wvalid),
    .fab_wready      (slice3_wready),
    .fab_bid         (slice3_bid),
    .fab_bresp       (slice3_bresp),
    .fab_bvalid      (slice3_bvalid),
    .fab_bready      (slice3_bready),
    .fab_arid        (slice3_arid),
    .fab_araddr      (slice3_araddr),
    .fab_arlen       (slice3_arlen),
    .fab_arsize      (slice3_arsize),
    .fab_arburst     (slice3_arburst),
    .fab_arvalid     (slice3_arvalid),
    .fab_arready     (slice3_arready),
    .fab_rid         (slice3_rid),
    .fab_rdata       (slice3_rdata),
    .fab_rresp       (slice3_rresp),
    .fab_rlast       (slice3_rlast),
    .fab_rvalid      (slice3_rvalid),
    .fab_rready      (slice3_rready),
    .cfg_valid       (cfg_router3_valid),
    .cfg_addr        (cfg_router3_addr),
    .cfg_data        (cfg_router3_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS]),
    .scan_out        (scan_out[3 * ROUTER_SCAN_CHAINS +: ROUTER_SCAN_CHAINS])
  );

  // Memory partition
  noc_mem u_mem (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .mc_clk          (mc_clk),
    .mc_rst_n        (mc_rst_n),
    .seg_id          (seg_id_mem),
    .rtr0_rx_valid   (mem_stage_to_mem0_valid),
    .rtr0_rx_flit    (mem_stage_to_mem0_flit),
    .rtr0_rx_credit  (mem_stage_to_mem0_credit),
    .rtr0_rx_up      (mem_stage_to_mem0_up),
    .rtr0_tx_valid   (mem0_to_mem_stage_valid),
    .rtr0_tx_flit    (mem0_to_mem_stage_flit),
    .rtr0_tx_credit  (mem0_to_mem_stage_credit),
    .rtr0_tx_up      (mem0_to_mem_stage_up),
    .rtr1_rx_valid   (r1_to_mem_valid),
    .rtr1_rx_flit    (r1_to_mem_flit),
    .rtr1_rx_credit  (r1_to_mem_credit),
    .rtr1_rx_up      (r1_to_mem_up),
    .rtr1_tx_valid   (mem_to_r1_valid),
    .rtr1_tx_flit    (mem_to_r1_flit),
    .rtr1_tx_credit  (mem_to_r1_credit),
    .rtr1_tx_up      (mem_to_r1_up),
    .rtr2_rx_valid   (r2_to_mem_valid),
    .rtr2_rx_flit    (r2_to_mem_flit),
    .rtr2_rx_credit  (r2_to_mem_credit),
    .rtr2_rx_up      (r2_to_mem_up),
    .rtr2_tx_valid   (mem_to_r2_valid),
    .rtr2_tx_flit    (mem_to_r2_flit),
    .rtr2_tx_credit  (mem_to_r2_credit),
    .rtr2_tx_up      (mem_to_r2_up),
    .rtr3_rx_valid   (mem_stage_to_mem3_valid),
    .rtr3_rx_flit    (mem_stage_to_mem3_flit),
    .rtr3_rx_credit  (mem_stage_to_mem3_credit),
    .rtr3_rx_up      (mem_stage_to_mem3_up),
    .rtr3_tx_valid   (mem3_to_mem_stage_valid),
    .rtr3_tx_flit    (mem3_to_mem_stage_flit),
    .rtr3_tx_credit  (mem3_to_mem_stage_credit),
    .rtr3_tx_up      (mem3_to_mem_stage_up),
    .mc_cmd_valid    (mem_cmd_valid),
    .mc_cmd_ready    (mem_cmd_ready),
    .mc_cmd_write    (mem_cmd_write),
    .mc_cmd_addr     (mem_cmd_addr),
    .mc_cmd_tag      (mem_cmd_tag),
    .mc_wdata_valid  (mem_wdata_valid),
    .mc_wdata_ready  (mem_wdata_ready),
    .mc_wdata        (mem_wdata),
    .mc_wdata_strb   (mem_wdata_strb),
    .mc_wdata_last   (mem_wdata_last),
    .mc_rdata_valid  (mem_rdata_valid),
    .mc_rdata        (mem_rdata),
    .mc_rdata_tag    (mem_rdata_tag),
    .mc_rdata_last   (mem_rdata_last),
    .mc_rdata_err    (mem_rdata_err),
    .cfg_valid       (cfg_valid[4]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[MEM_SCAN_LO +: MEM_SCAN_CHAINS]),
    .scan_out        (scan_out[MEM_SCAN_LO +: MEM_SCAN_CHAINS])
  );

endmodule
