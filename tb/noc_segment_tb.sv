// Top-level testbench of the segment: neighbour segments, fabric masters and a DDR controller around it
module noc_segment_tb;
  import noc_pkg::*;
  import noc_model_pkg::*;
  import noc_tb_pkg::*;

  // Clocks and resets
  real noc_period = 1.0;
  logic noc_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic mc_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", noc_period));
    forever #(noc_period / 2.0) noc_clk = ~noc_clk;
  end

  initial begin
    #0.31;
    forever #1.0 fab_clk = ~fab_clk;
  end

  initial begin
    #0.17;
    forever #0.625 mc_clk = ~mc_clk;
  end

  // Links
  logic                west_rx_valid;
  logic [FLIT_W-1:0]   west_rx_flit;
  logic [NUM_VCS-1:0]  west_rx_credit;
  logic                west_rx_up;
  logic                west_tx_valid;
  logic [FLIT_W-1:0]   west_tx_flit;
  logic [NUM_VCS-1:0]  west_tx_credit;
  logic                west_tx_up;
  logic                east_rx_valid;
  logic [FLIT_W-1:0]   east_rx_flit;
  logic [NUM_VCS-1:0]  east_rx_credit;
  logic                east_rx_up;
  logic                east_tx_valid;
  logic [FLIT_W-1:0]   east_tx_flit;
  logic [NUM_VCS-1:0]  east_tx_credit;
  logic                east_tx_up;

  // Fabric ports
  logic [AXI_ID_W-1:0] fab0_awid;
  logic [AXI_ADDR_W-1:0] fab0_awaddr;
  logic [7:0] fab0_awlen;
  logic [2:0] fab0_awsize;
  logic [1:0] fab0_awburst;
  logic fab0_awvalid;
  logic fab0_awready;
  logic [AXI_DATA_W-1:0] fab0_wdata;
  logic [AXI_STRB_W-1:0] fab0_wstrb;
  logic fab0_wlast;
  logic fab0_wvalid;
  logic fab0_wready;
  logic [AXI_ID_W-1:0] fab0_bid;
  logic [1:0] fab0_bresp;
  logic fab0_bvalid;
  logic fab0_bready;
  logic [AXI_ID_W-1:0] fab0_arid;
  logic [AXI_ADDR_W-1:0] fab0_araddr;
  logic [7:0] fab0_arlen;
  logic [2:0] fab0_arsize;
  logic [1:0] fab0_arburst;
  logic fab0_arvalid;
  logic fab0_arready;
  logic [AXI_ID_W-1:0] fab0_rid;
  logic [AXI_DATA_W-1:0] fab0_rdata;
  logic [1:0] fab0_rresp;
  logic fab0_rlast;
  logic fab0_rvalid;
  logic fab0_rready;

  logic [AXI_ID_W-1:0] fab1_awid;
  logic [AXI_ADDR_W-1:0] fab1_awaddr;
  logic [7:0] fab1_awlen;
  logic [2:0] fab1_awsize;
  logic [1:0] fab1_awburst;
  logic fab1_awvalid;
  logic fab1_awready;
  logic [AXI_DATA_W-1:0] fab1_wdata;
  logic [AXI_STRB_W-1:0] fab1_wstrb;
  logic fab1_wlast;
  logic fab1_wvalid;
  logic fab1_wready;
  logic [AXI_ID_W-1:0] fab1_bid;
  logic [1:0] fab1_bresp;
  logic fab1_bvalid;
  logic fab1_bready;
  logic [AXI_ID_W-1:0] fab1_arid;
  logic [AXI_ADDR_W-1:0] fab1_araddr;
  logic [7:0] fab1_arlen;
  logic [2:0] fab1_arsize;
  logic [1:0] fab1_arburst;
  logic fab1_arvalid;
  logic fab1_arready;
  logic [AXI_ID_W-1:0] fab1_rid;
  logic [AXI_DATA_W-1:0] fab1_rdata;
  logic [1:0] fab1_rresp;
  logic fab1_rlast;
  logic fab1_rvalid;
  logic fab1_rready;

  logic [AXI_ID_W-1:0] fab2_awid;
  logic [AXI_ADDR_W-1:0] fab2_awaddr;
  logic [7:0] fab2_awlen;
  logic [2:0] fab2_awsize;
  logic [1:0] fab2_awburst;
  logic fab2_awvalid;
  logic fab2_awready;
  logic [AXI_DATA_W-1:0] fab2_wdata;
  logic [AXI_STRB_W-1:0] fab2_wstrb;
  logic fab2_wlast;
  logic fab2_wvalid;
  logic fab2_wready;
  logic [AXI_ID_W-1:0] fab2_bid;
  logic [1:0] fab2_bresp;
  logic fab2_bvalid;
  logic fab2_bready;
  logic [AXI_ID_W-1:0] fab2_arid;
  logic [AXI_ADDR_W-1:0] fab2_araddr;
  logic [7:0] fab2_arlen;
  logic [2:0] fab2_arsize;
  logic [1:0] fab2_arburst;
  logic fab2_arvalid;
  logic fab2_arready;
  logic [AXI_ID_W-1:0] fab2_rid;
  logic [AXI_DATA_W-1:0] fab2_rdata;
  logic [1:0] fab2_rresp;
  logic fab2_rlast;
  logic fab2_rvalid;
  logic fab2_rready;

  logic [AXI_ID_W-1:0] fab3_awid;
  logic [AXI_ADDR_W-1:0] fab3_awaddr;
  logic [7:0] fab3_awlen;
  logic [2:0] fab3_awsize;
  logic [1:0] fab3_awburst;
  logic fab3_awvalid;
  logic fab3_awready;
  logic [AXI_DATA_W-1:0] fab3_wdata;
  logic [AXI_STRB_W-1:0] fab3_wstrb;
  logic fab3_wlast;
  logic fab3_wvalid;
  logic fab3_wready;
  logic [AXI_ID_W-1:0] fab3_bid;
  logic [1:0] fab3_bresp;
  logic fab3_bvalid;
  logic fab3_bready;
  logic [AXI_ID_W-1:0] fab3_arid;
  logic [AXI_ADDR_W-1:0] fab3_araddr;
  logic [7:0] fab3_arlen;
  logic [2:0] fab3_arsize;
  logic [1:0] fab3_arburst;
  logic fab3_arvalid;
  logic fab3_arready;
  logic [AXI_ID_W-1:0] fab3_rid;
  logic [AXI_DATA_W-1:0] fab3_rdata;
  logic [1:0] fab3_rresp;
  logic fab3_rlast;
  logic fab3_rvalid;
  logic fab3_rready;

  // Controller port
  logic                    mc_cmd_valid;
  logic                    mc_cmd_ready;
  logic                    mc_cmd_write;
  logic [LINE_ADDR_W-1:0]  mc_cmd_addr;
  logic [MC_TAG_W-1:0]     mc_cmd_tag;
  logic                    mc_wdata_valid;
  logic                    mc_wdata_ready;
  logic [MC_DATA_W-1:0]    mc_wdata;
  logic [MC_STRB_W-1:0]    mc_wdata_strb;
  logic                    mc_wdata_last;
  logic                    mc_rdata_valid;
  logic [MC_DATA_W-1:0]    mc_rdata;
  logic [MC_TAG_W-1:0]     mc_rdata_tag;
  logic                    mc_rdata_last;
  logic                    mc_rdata_err;

  logic [SEGMENT_SCAN_CHAINS-1:0] scan_out;

  noc_segment dut (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .mc_clk        (mc_clk),
    .mc_rst_n      (mc_rst_n),
    .seg_id        (SEG_ID),

    .west_rx_valid (west_rx_valid),
    .west_rx_flit  (west_rx_flit),
    .west_rx_credit(west_rx_credit),
    .west_rx_up    (west_rx_up),
    .west_tx_valid (west_tx_valid),
    .west_tx_flit  (west_tx_flit),
    .west_tx_credit(west_tx_credit),
    .west_tx_up    (west_tx_up),
    .east_rx_valid (east_rx_valid),
    .east_rx_flit  (east_rx_flit),
    .east_rx_credit(east_rx_credit),
    .east_rx_up    (east_rx_up),
    .east_tx_valid (east_tx_valid),
    .east_tx_flit  (east_tx_flit),
    .east_tx_credit(east_tx_credit),
    .east_tx_up    (east_tx_up),

    .fab0_awid    (fab0_awid),
    .fab0_awaddr  (fab0_awaddr),
    .fab0_awlen   (fab0_awlen),
    .fab0_awsize  (fab0_awsize),
    .fab0_awburst (fab0_awburst),
    .fab0_awvalid (fab0_awvalid),
    .fab0_awready (fab0_awready),
    .fab0_wdata   (fab0_wdata),
    .fab0_wstrb   (fab0_wstrb),
    .fab0_wlast   (fab0_wlast),
    .fab0_wvalid  (fab0_wvalid),
    .fab0_wready  (fab0_wready),
    .fab0_bid     (fab0_bid),
    .fab0_bresp   (fab0_bresp),
    .fab0_bvalid  (fab0_bvalid),
    .fab0_bready  (fab0_bready),
    .fab0_arid    (fab0_arid),
    .fab0_araddr  (fab0_araddr),
    .fab0_arlen   (fab0_arlen),
    .fab0_arsize  (fab0_arsize),
    .fab0_arburst (fab0_arburst),
    .fab0_arvalid (fab0_arvalid),
    .fab0_arready (fab0_arready),
    .fab0_rid     (fab0_rid),
    .fab0_rdata   (fab0_rdata),
    .fab0_rresp   (fab0_rresp),
    .fab0_rlast   (fab0_rlast),
    .fab0_rvalid  (fab0_rvalid),
    .fab0_rready  (fab0_rready),

    .fab1_awid    (fab1_awid),
    .fab1_awaddr  (fab1_awaddr),
    .fab1_awlen   (fab1_awlen),
    .fab1_awsize  (fab1_awsize),
    .fab1_awburst (fab1_awburst),
    .fab1_awvalid (fab1_awvalid),
    .fab1_awready (fab1_awready),
    .fab1_wdata   (fab1_wdata),
    .fab1_wstrb   (fab1_wstrb),
    .fab1_wlast   (fab1_wlast),
    .fab1_wvalid  (fab1_wvalid),
    .fab1_wready  (fab1_wready),
    .fab1_bid     (fab1_bid),
    .fab1_bresp   (fab1_bresp),
    .fab1_bvalid  (fab1_bvalid),
    .fab1_bready  (fab1_bready),
    .fab1_arid    (fab1_arid),
    .fab1_araddr  (fab1_araddr),
    .fab1_arlen   (fab1_arlen),
    .fab1_arsize  (fab1_arsize),
    .fab1_arburst (fab1_arburst),
    .fab1_arvalid (fab1_arvalid),
    .fab1_arready (fab1_arready),
    .fab1_rid     (fab1_rid),
    .fab1_rdata   (fab1_rdata),
    .fab1_rresp   (fab1_rresp),
    .fab1_rlast   (fab1_rlast),
    .fab1_rvalid  (fab1_rvalid),
    .fab1_rready  (fab1_rready),

    .fab2_awid    (fab2_awid),
    .fab2_awaddr  (fab2_awaddr),
    .fab2_awlen   (fab2_awlen),
    .fab2_awsize  (fab2_awsize),
    .fab2_awburst (fab2_awburst),
    .fab2_awvalid (fab2_awvalid),
    .fab2_awready (fab2_awready),
    .fab2_wdata   (fab2_wdata),
    .fab2_wstrb   (fab2_wstrb),
    .fab2_wlast   (fab2_wlast),
    .fab2_wvalid  (fab2_wvalid),
    .fab2_wready  (fab2_wready),
    .fab2_bid     (fab2_bid),
    .fab2_bresp   (fab2_bresp),
    .fab2_bvalid  (fab2_bvalid),
    .fab2_bready  (fab2_bready),
    .fab2_arid    (fab2_arid),
    .fab2_araddr  (fab2_araddr),
    .fab2_arlen   (fab2_arlen),
    .fab2_arsize  (fab2_arsize),
    .fab2_arburst (fab2_arburst),
    .fab2_arvalid (fab2_arvalid),
    .fab2_arready (fab2_arready),
    .fab2_rid     (fab2_rid),
    .fab2_rdata   (fab2_rdata),
    .fab2_rresp   (fab2_rresp),
    .fab2_rlast   (fab2_rlast),
    .fab2_rvalid  (fab2_rvalid),
    .fab2_rready  (fab2_rready),

    .fab3_awid    (fab3_awid),
    .fab3_awaddr  (fab3_awaddr),
    .fab3_awlen   (fab3_awlen),
    .fab3_awsize  (fab3_awsize),
    .fab3_awburst (fab3_awburst),
    .fab3_awvalid (fab3_awvalid),
    .fab3_awready (fab3_awready),
    .fab3_wdata   (fab3_wdata),
    .fab3_wstrb   (fab3_wstrb),
    .fab3_wlast   (fab3_wlast),
    .fab3_wvalid  (fab3_wvalid),
    .fab3_wready  (fab3_wready),
    .fab3_bid     (fab3_bid),
    .fab3_bresp   (fab3_bresp),
    .fab3_bvalid  (fab3_bvalid),
    .fab3_bready  (fab3_bready),
    .fab3_arid    (fab3_arid),
    .fab3_araddr  (fab3_araddr),
    .fab3_arlen   (fab3_arlen),
    .fab3_arsize  (fab3_arsize),
    .fab3_arburst (fab3_arburst),
    .fab3_arvalid (fab3_arvalid),
    .fab3_arready (fab3_arready),
    .fab3_rid     (fab3_rid),
    .fab3_rdata   (fab3_rdata),
    .fab3_rresp   (fab3_rresp),
    .fab3_rlast   (fab3_rlast),
    .fab3_rvalid  (fab3_rvalid),
    .fab3_rready  (fab3_rready),

    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_ready  (mc_cmd_ready),
    .mc_cmd_write  (mc_cmd_write),
    .mc_cmd_addr   (mc_cmd_addr),
    .mc_cmd_tag    (mc_cmd_tag),
    .mc_wdata_valid(mc_wdata_valid),
    .mc_wdata_ready(mc_wdata_ready),
    .mc_wdata      (mc_wdata),
    .mc_wdata_strb (mc_wdata_strb),
    .mc_wdata_last (mc_wdata_last),
    .mc_rdata_valid(mc_rdata_valid),
    .mc_rdata      (mc_rdata),
    .mc_rdata_tag  (mc_rdata_tag),
    .mc_rdata_last (mc_rdata_last),
    .mc_rdata_err  (mc_rdata_err),

    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Neighbour segments
  noc_link_agent #(.SIDE(SIDE_WEST)) west (
    .clk      (noc_clk),
    .rx_valid (west_rx_valid),
    .rx_flit  (west_rx_flit),
    .rx_credit(west_rx_credit),
    .rx_up    (west_rx_up),
    .tx_valid (west_tx_valid),
    .tx_flit  (west_tx_flit),
    .tx_credit(west_tx_credit),
    .tx_up    (west_tx_up)
  );

  noc_link_agent #(.SIDE(SIDE_EAST)) east (
    .clk      (noc_clk),
    .rx_valid (east_rx_valid),
    .rx_flit  (east_rx_flit),
    .rx_credit(east_rx_credit),
    .rx_up    (east_rx_up),
    .tx_valid (east_tx_valid),
    .tx_flit  (east_tx_flit),
    .tx_credit(east_tx_credit),
    .tx_up    (east_tx_up)
  );

  // DDR controller
  noc_mc_model mc (
    .clk        (mc_clk),
    .rst_n      (mc_rst_n),
    .cmd_valid  (mc_cmd_valid),
    .cmd_ready  (mc_cmd_ready),
    .cmd_write  (mc_cmd_write),
    .cmd_addr   (mc_cmd_addr),
    .cmd_tag    (mc_cmd_tag),
    .wdata_valid(mc_wdata_valid),
    .wdata_ready(mc_wdata_ready),
    .wdata      (mc_wdata),
    .wdata_strb (mc_wdata_strb),
    .wdata_last (mc_wdata_last),
    .rdata_valid(mc_rdata_valid),
    .rdata      (mc_rdata),
    .rdata_tag  (mc_rdata_tag),
    .rdata_last (mc_rdata_last),
    .rdata_err  (mc_rdata_err)
  );

  // Fabric masters
  noc_axi_master #(.PORT(0)) fab0 (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (fab0_awid),
    .awaddr  (fab0_awaddr),
    .awlen   (fab0_awlen),
    .awsize  (fab0_awsize),
    .awburst (fab0_awburst),
    .awvalid (fab0_awvalid),
    .awready (fab0_awready),
    .wdata   (fab0_wdata),
    .wstrb   (fab0_wstrb),
    .wlast   (fab0_wlast),
    .wvalid  (fab0_wvalid),
    .wready  (fab0_wready),
    .bid     (fab0_bid),
    .bresp   (fab0_bresp),
    .bvalid  (fab0_bvalid),
    .bready  (fab0_bready),
    .arid    (fab0_arid),
    .araddr  (fab0_araddr),
    .arlen   (fab0_arlen),
    .arsize  (fab0_arsize),
    .arburst (fab0_arburst),
    .arvalid (fab0_arvalid),
    .arready (fab0_arready),
    .rid     (fab0_rid),
    .rdata   (fab0_rdata),
    .rresp   (fab0_rresp),
    .rlast   (fab0_rlast),
    .rvalid  (fab0_rvalid),
    .rready  (fab0_rready)
  );

  noc_axi_master #(.PORT(1)) fab1 (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (fab1_awid),
    .awaddr  (fab1_awaddr),
    .awlen   (fab1_awlen),
    .awsize  (fab1_awsize),
    .awburst (fab1_awburst),
    .awvalid (fab1_awvalid),
    .awready (fab1_awready),
    .wdata   (fab1_wdata),
    .wstrb   (fab1_wstrb),
    .wlast   (fab1_wlast),
    .wvalid  (fab1_wvalid),
    .wready  (fab1_wready),
    .bid     (fab1_bid),
    .bresp   (fab1_bresp),
    .bvalid  (fab1_bvalid),
    .bready  (fab1_bready),
    .arid    (fab1_arid),
    .araddr  (fab1_araddr),
    .arlen   (fab1_arlen),
    .arsize  (fab1_arsize),
    .arburst (fab1_arburst),
    .arvalid (fab1_arvalid),
    .arready (fab1_arready),
    .rid     (fab1_rid),
    .rdata   (fab1_rdata),
    .rresp   (fab1_rresp),
    .rlast   (fab1_rlast),
    .rvalid  (fab1_rvalid),
    .rready  (fab1_rready)
  );

  noc_axi_master #(.PORT(2)) fab2 (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (fab2_awid),
    .awaddr  (fab2_awaddr),
    .awlen   (fab2_awlen),
    .awsize  (fab2_awsize),
    .awburst (fab2_awburst),
    .awvalid (fab2_awvalid),
    .awready (fab2_awready),
    .wdata   (fab2_wdata),
    .wstrb   (fab2_wstrb),
    .wlast   (fab2_wlast),
    .wvalid  (fab2_wvalid),
    .wready  (fab2_wready),
    .bid     (fab2_bid),
    .bresp   (fab2_bresp),
    .bvalid  (fab2_bvalid),
    .bready  (fab2_bready),
    .arid    (fab2_arid),
    .araddr  (fab2_araddr),
    .arlen   (fab2_arlen),
    .arsize  (fab2_arsize),
    .arburst (fab2_arburst),
    .arvalid (fab2_arvalid),
    .arready (fab2_arready),
    .rid     (fab2_rid),
    .rdata   (fab2_rdata),
    .rresp   (fab2_rresp),
    .rlast   (fab2_rlast),
    .rvalid  (fab2_rvalid),
    .rready  (fab2_rready)
  );

  noc_axi_master #(.PORT(3)) fab3 (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (fab3_awid),
    .awaddr  (fab3_awaddr),
    .awlen   (fab3_awlen),
    .awsize  (fab3_awsize),
    .awburst (fab3_awburst),
    .awvalid (fab3_awvalid),
    .awready (fab3_awready),
    .wdata   (fab3_wdata),
    .wstrb   (fab3_wstrb),
    .wlast   (fab3_wlast),
    .wvalid  (fab3_wvalid),
    .wready  (fab3_wready),
    .bid     (fab3_bid),
    .bresp   (fab3_bresp),
    .bvalid  (fab3_bvalid),
    .bready  (fab3_bready),
    .arid    (fab3_arid),
    .araddr  (fab3_araddr),
    .arlen   (fab3_arlen),
    .arsize  (fab3_arsize),
    .arburst (fab3_arburst),
    .arvalid (fab3_arvalid),
    .arready (fab3_arready),
    .rid     (fab3_rid),
    .rdata   (fab3_rdata),
    .rresp   (fab3_rresp),
    .rlast   (fab3_rlast),
    .rvalid  (fab3_rvalid),
    .rready  (fab3_rready)
  );

  // Nodes and regions
  localparam logic [5:0] WEST_MEM = {SEG_ID - 3'd1, LOCAL_MEM};
  localparam logic [5:0] EAST_MEM = {SEG_ID + 3'd1, LOCAL_MEM};
  localparam int REGION_LOCAL = 0;
  localparam int REGION_WEST = 1;
  localparam int REGION_EAST = 2;
  localparam int REGION_UNMAPPED = 15;
  localparam int TAG_HOLD_CYCLES = 5150;

  // Run control
  noc_model model = model_instance();
  noc_stimulus stim;
  noc_neighbour west_agent;
  noc_neighbour east_agent;
  noc_fabric_master fab_agent[4];
  noc_controller mc_agent;
  string test_name;
  int unsigned seed;
  bit noc_reset_check;
  bit fab_reset_check;
  bit mc_reset_check;
  bit address_forbidden;
  int forbidden_handshakes[8];

  initial begin
    west_agent = west.agent;
    east_agent = east.agent;
    fab_agent[0] = fab0.agent;
    fab_agent[1] = fab1.agent;
    fab_agent[2] = fab2.agent;
    fab_agent[3] = fab3.agent;
    mc_agent = mc.agent;
    stim = new(west_agent, east_agent, fab_agent[0], fab_agent[1], fab_agent[2], fab_agent[3], mc_agent);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    void'($value$plusargs("period_ns=%f", noc_period));
    model.noc_period = noc_period;
    if ($test$plusargs("trace")) begin
      west_agent.trace = 1;
      east_agent.trace = 1;
      mc_agent.trace = 1;
      model.trace = 1;
    end
    $display("test %s, seed %0d, noc_clk period %0.3f ns", test_name, seed, noc_period);
    case (test_name)
      "workload": test_workload();
      "resets": begin
        test_resets();
        resets_corners();
      end
      "link_reset": test_link_reset();
      "fences": begin
        test_fences();
        fences_corners();
      end
      "config": begin
        test_config();
        config_corners();
      end
      "ordering": begin
        test_ordering();
        ordering_corners();
        hold_corners();
      end
      "remap": test_remap();
      "errors": begin
        test_errors();
        errors_corners();
        test_retire_rounds(0);
      end
      "random": test_random();
      "protocol": begin
        test_protocol();
        channel_corners();
      end
      "idle": test_idle();
      "fullload": test_fullload();
      "four_vcs": test_four_vcs();
      default: run_review_test(test_name);
    endcase
    run_memory_cases(test_name);
    finish_run();
  end

  longint limit_ns = 25000;

  // Each reset of both sides raises limit_ns by the tag hold
  initial begin
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    while ($realtime < real'(limit_ns)) #(real'(limit_ns) - $realtime);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    stim.report_state();
    finish_run();
  end

  int error_limit = 40;

  initial void'($value$plusargs("error_limit=%d", error_limit));

  always @(posedge noc_clk) begin
    if (errors() > error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%0d checks, %0d responses checked, %0d pass-through packets, %0d cut", checks(), model.responses_checked,
             model.pass_delivered, model.pass_cut);
    $display("%0d SLVERR answers allowed as fabric time-outs", model.late_slverr_allowed);
    if (errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors());
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Outputs while a domain is in reset
  always @(posedge noc_clk) begin
    if (noc_reset_check && ({west_rx_up, east_rx_up, west_rx_credit, east_rx_credit, west_tx_valid, east_tx_valid} !== '0))
      fail("link outputs not low while noc_rst_n is asserted");
  end

  always @(posedge fab_clk) begin
    if (fab_reset_check && ({fab0_awready, fab0_wready, fab0_arready, fab0_bvalid, fab0_rvalid,
                             fab1_awready, fab1_wready, fab1_arready, fab1_bvalid, fab1_rvalid,
                             fab2_awready, fab2_wready, fab2_arready, fab2_bvalid, fab2_rvalid,
                             fab3_awready, fab3_wready, fab3_arready, fab3_bvalid, fab3_rvalid} !== '0))
      fail("fabric port outputs not low while fab_rst_n is asserted");
    if (address_forbidden) begin
      forbidden_handshakes[0] += int'(fab0_awvalid & fab0_awready);
      forbidden_handshakes[1] += int'(fab0_arvalid & fab0_arready);
      forbidden_handshakes[2] += int'(fab1_awvalid & fab1_awready);
      forbidden_handshakes[3] += int'(fab1_arvalid & fab1_arready);
      forbidden_handshakes[4] += int'(fab2_awvalid & fab2_awready);
      forbidden_handshakes[5] += int'(fab2_arvalid & fab2_arready);
      forbidden_handshakes[6] += int'(fab3_awvalid & fab3_awready);
      forbidden_handshakes[7] += int'(fab3_arvalid & fab3_arready);
    end
  end

  always @(posedge mc_clk) begin
    if (mc_reset_check && ({mc_cmd_valid, mc_wdata_valid} !== '0))
      fail("controller port valids not low while mc_rst_n is asserted");
  end

  // Four-state check of the control outputs once reset has acted
  task automatic check_known_outputs();
    if ($isunknown({west_rx_credit, west_rx_up, west_tx_valid, east_rx_credit, east_rx_up, east_tx_valid}))
      fail("link control output unknown after reset");
    if ($isunknown({fab0_awready, fab0_wready, fab0_bvalid, fab0_arready, fab0_rvalid,
                    fab1_awready, fab1_wready, fab1_bvalid, fab1_arready, fab1_rvalid,
                    fab2_awready, fab2_wready, fab2_bvalid, fab2_arready, fab2_rvalid,
                    fab3_awready, fab3_wready, fab3_bvalid, fab3_arready, fab3_rvalid}))
      fail("fabric control output unknown after reset");
    if ($isunknown({mc_cmd_valid, mc_wdata_valid})) fail("controller control output unknown after reset");
  endtask

  // Resets
  task automatic reset_all();
    noc_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    mc_rst_n = 1'b0;
    west_agent.reset_begin();
    east_agent.reset_begin();
    repeat (20) @(posedge fab_clk);
    @(negedge noc_clk) noc_rst_n = 1'b1;
    @(negedge fab_clk) fab_rst_n = 1'b1;
    @(negedge mc_clk) mc_rst_n = 1'b1;
    @(negedge noc_clk);
    west_agent.reset_end(west_rx_up);
    east_agent.reset_end(east_rx_up);
    model.forget_optional();
    for (int i = 0; i < 100 && !(west_rx_up === 1'b1 && east_rx_up === 1'b1); i++) @(posedge noc_clk);
    if (!(west_rx_up === 1'b1 && east_rx_up === 1'b1)) fail("link up outputs did not rise after reset");
    repeat (10) @(posedge fab_clk);
    check_known_outputs();
    stim.set_x_checks(1);

    // Tag hold after both resets
    // The fabric ports give out no tag for 5,120 noc_clk cycles and a few of
    // synchronization, so the tests start once it has passed.
    limit_ns += longint'(real'(TAG_HOLD_CYCLES) * noc_period);
    repeat (TAG_HOLD_CYCLES) @(posedge noc_clk);
  endtask

  // The register slice in front of a fabric port may still take a burst or two while the
  // network side is in reset, so only more than that counts
  //
  // With at_once set, the reset is asserted at the call rather than at the next falling
  // edge, to place it against the other clock. The partial cycle that follows is not counted.
  task automatic pulse_noc_reset(int cycles, bit at_once = 0);
    if (!at_once) @(negedge noc_clk);
    noc_rst_n = 1'b0;
    $display("%0t: noc_rst_n low for %0d cycles", $time, cycles);
    model.noc_reset();
    if (at_once) @(negedge noc_clk);
    if (cycles < 12) begin
      repeat (cycles) @(negedge noc_clk);
      noc_rst_n = 1'b1;
      return;
    end
    repeat (5) @(negedge noc_clk);
    noc_reset_check = 1;
    repeat (5) @(negedge noc_clk);
    address_forbidden = 1;
    for (int i = 0; i < 8; i++) forbidden_handshakes[i] = 0;
    repeat (cycles - 10) @(negedge noc_clk);
    noc_reset_check = 0;
    noc_rst_n = 1'b1;
    address_forbidden = 0;
    for (int i = 0; i < 8; i++) begin
      if (forbidden_handshakes[i] > 2)
        fail($sformatf("fab%0d accepted %0d %s bursts while noc_rst_n was asserted, more than its slice holds", i / 2,
                       forbidden_handshakes[i], i % 2 ? "read" : "write"));
    end
  endtask

  task automatic pulse_fab_reset(int cycles, bit at_once = 0);
    if (!at_once) @(negedge fab_clk);
    fab_rst_n = 1'b0;
    $display("%0t: fab_rst_n low for %0d cycles", $time, cycles);
    model.fab_reset();
    if (at_once) @(negedge fab_clk);
    repeat (4) @(negedge fab_clk);
    fab_reset_check = 1;
    repeat (cycles - 4) @(negedge fab_clk);
    fab_reset_check = 0;
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_mc_reset(int cycles);
    @(negedge mc_clk) mc_rst_n = 1'b0;
    $display("%0t: mc_rst_n low for %0d cycles", $time, cycles);
    model.mc_reset();
    repeat (5) @(negedge mc_clk);
    mc_reset_check = 1;
    mc_agent.idle_forbidden = 1;
    repeat (cycles - 5) @(negedge mc_clk);
    mc_reset_check = 0;
    mc_agent.idle_forbidden = 0;
    mc_rst_n = 1'b1;
  endtask

  // Waiting for traffic to drain
  task automatic wait_quiet(int max_cycles, string what);
    int cycles = 0;
    while (stim.busy() != 0 && cycles < max_cycles) begin
      @(posedge noc_clk);
      cycles++;
    end
    repeat (60) @(posedge noc_clk);
    stim.check_drained(what, max_cycles, cycles < max_cycles);
    $display("%0t: %s drained after %0d cycles", $time, what, cycles);
  endtask

  task automatic wait_sent(int max_cycles);
    int cycles = 0;
    while ((west_agent.queued() != 0 || east_agent.queued() != 0) && cycles < max_cycles) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (cycles >= max_cycles) fail("neighbour queues did not drain");
    repeat (40) @(posedge noc_clk);
  endtask

  // Packets that the model does not expect, so any that arrives fails
  function automatic void send_strays(int side, logic [5:0] dest, int count);
    noc_packet stray;
    noc_neighbour sender = side == SIDE_WEST ? west_agent : east_agent;
    for (int n = 0; n < count; n++) begin
      stray = new();
      stray.opcode = OP_READ_REQ;
      stray.dest = dest;
      stray.src = {side == SIDE_WEST ? SEG_ID - 3'd1 : SEG_ID + 3'd1, 3'd7};
      stray.tag = 13'h1e00 + 13'(n);
      stray.vc = n % NUM_VCS;
      if (stray.vc >= REQUEST_VCS) stray.opcode = OP_WRITE_ACK;
      sender.send(stray);
    end
  endfunction

  task automatic configure_map(int side = SIDE_WEST);
    stim.map_all(side);
    wait_sent(2000);
  endtask

  task automatic set_all_routers(int side, logic [11:0] address, logic [31:0] data);
    for (int r = 0; r < 4; r++) stim.config_write(side, r, address, data);
    wait_sent(2000);
  endtask

  // Idle hop: a one-flit packet crosses the idle segment from edge to edge. The path is
  // the edge input register, routers 0 to 3 in turn, and the edge output register, with
  // no stage between routers, so pin-to-pin stages = 2 + 4 * hop.
  task automatic measure_idle_hop(int side, output real hop);
    noc_neighbour sender = side == SIDE_WEST ? west_agent : east_agent;
    noc_neighbour receiver = side == SIDE_WEST ? east_agent : west_agent;
    longint received_before = receiver.packets_received;
    real stages;
    repeat (200) @(posedge noc_clk);
    @(negedge noc_clk);
    void'(stim.neighbour_pass(side, 0));
    for (int i = 0; i < 300 && receiver.packets_received == received_before; i++) @(posedge noc_clk);
    #0.01;
    stages = (receiver.last_head_arrival_time - sender.last_head_sent_time) / noc_period - 1.0;
    hop = (stages - 2.0) / 4.0;
    if (stages != 22.0) fail($sformatf("idle pass-through took %0.0f stages, the specification gives 2 + 4 * 5", stages));
    $display("idle %s pass-through: %0.0f stages pin to pin, %0.2f a router", side == SIDE_WEST ? "west-east" : "east-west",
             stages, hop);
  endtask

  task automatic test_workload();
    real hop;
    real hop_most = 0.0;
    real injection;
    real window_start;
    real window_cycles;
    longint east_flits;
    longint west_flits;
    longint write_commands;
    longint read_commands;
    longint read_beats;
    longint ack_lines;
    real inner_rate;
    real outer_rate;
    real memory_rate;
    real fabric_rate;

    // Power is taken from here on, past the tag hold
    reset_all();
    $display("FIGURE traffic_from_ns %0.3f", $realtime);
    measure_idle_hop(SIDE_WEST, hop);
    if (hop > hop_most) hop_most = hop;
    measure_idle_hop(SIDE_EAST, hop);
    if (hop > hop_most) hop_most = hop;
    configure_map();

    // No flit of these streams waits long for a credit, so a short credit time-out must not fire
    set_all_routers(SIDE_WEST, 12'h042, 32'd1);

    // Fabric injection: from the AR handshake at the fab0 pins to router 0's outer output
    // pin, which is one edge stage before west_tx
    repeat (100) @(posedge noc_clk);
    west_flits = west_agent.packets_received;
    void'(fab_agent[0].read(4'd0, stim.address_of(REGION_WEST, 0, 5), 0));
    for (int i = 0; i < 400 && west_agent.packets_received == west_flits; i++) @(posedge noc_clk);
    #0.01;
    injection = (west_agent.last_head_arrival_time - fab_agent[0].last_ar_time) / noc_period - 2.0;
    wait_quiet(2000, "injection");

    // Router 1 with four conflict-free streams: west to east leaves on its inner output,
    // east to west on its outer output, fab1's requests to this segment's memory on its
    // memory output (a write is five flits at mc_, a read one), and their responses on its
    // fabric output (a read line is five flits, two R beats; a write line's ack is one).
    mc_agent.latency_min = 4;
    mc_agent.latency_max = 10;
    for (int n = 0; n < 900; n++) begin
      void'(west_agent.pass_through({SEG_ID + 3'd1, 3'(n % 8)}, 1));
      void'(east_agent.pass_through({SEG_ID - 3'd1, 3'(n % 8)}, 1));
    end
    for (int n = 0; n < 520; n++) begin
      void'(fab_agent[1].write(4'(n % 16), stim.address_of(REGION_LOCAL, 1, n % 256), 1));
      void'(fab_agent[1].read(4'(n % 16), stim.address_of(REGION_LOCAL, 1, (n + 128) % 256), 1));
    end
    repeat (600) @(posedge noc_clk);
    window_start = $realtime;
    east_flits = east_agent.flits_received;
    west_flits = west_agent.flits_received;
    write_commands = mc_agent.write_commands;
    read_commands = mc_agent.read_commands;
    read_beats = fab_agent[1].r_beats;
    ack_lines = fab_agent[1].b_lines;
    repeat (2000) @(posedge noc_clk);
    $display("FIGURE workload_from_ns %0.3f", window_start);
    $display("FIGURE workload_to_ns %0.3f", $realtime);
    window_cycles = ($realtime - window_start) / noc_period;
    inner_rate = real'(east_agent.flits_received - east_flits) / window_cycles;
    outer_rate = real'(west_agent.flits_received - west_flits) / window_cycles;
    memory_rate = real'(5 * (mc_agent.write_commands - write_commands) + (mc_agent.read_commands - read_commands)) /
                  window_cycles;
    fabric_rate = (2.5 * real'(fab_agent[1].r_beats - read_beats) + real'(fab_agent[1].b_lines - ack_lines)) /
                  window_cycles;
    $display("router 1 outputs over %0.0f cycles: inner %0.3f, outer %0.3f, memory %0.3f, fabric %0.3f", window_cycles,
             inner_rate, outer_rate, memory_rate, fabric_rate);
    wait_quiet(20000, "workload");

    measure_idle_hop(SIDE_WEST, hop);
    if (hop > hop_most) hop_most = hop;
    if (inner_rate + outer_rate + memory_rate + fabric_rate < 3.96)
      fail($sformatf("router 1 passed %0.3f flits a cycle, below four within 1%%",
                     inner_rate + outer_rate + memory_rate + fabric_rate));
    $display("FIGURE router_flits_per_cycle %0.3f", inner_rate + outer_rate + memory_rate + fabric_rate);
    $display("FIGURE idle_hop_cycles %0.2f", hop_most);
    $display("FIGURE fabric_injection_cycles %0.1f", injection);
  endtask

  // One-sided resets of each clock domain in mid-traffic, then an access in the first cycle after
  int first_line = 300;

  function automatic void first_accesses(int first_port, int last_port, bit neighbours);
    first_line += 2;
    for (int p = first_port; p <= last_port; p++) begin
      void'(fab_agent[p].write(4'(p), stim.address_of(REGION_LOCAL, p, first_line), 1));
      void'(fab_agent[p].read(4'(p + 4), stim.address_of(REGION_LOCAL, p, first_line), 1));
    end
    if (neighbours) begin
      void'(stim.neighbour_memory(SIDE_WEST, 1, first_line));
      void'(stim.neighbour_memory(SIDE_WEST, 0, first_line));
      void'(stim.neighbour_memory(SIDE_EAST, 0, first_line + 1));
    end
  endfunction

  task automatic test_resets();
    logic [5:0] bounced = {SEG_ID + 3'd1, 3'd1};
    reset_all();

    // noc_rst_n: fabric bursts stay local so that the map reset leaves their targets alone.
    // A route written before the reset must be back at its default after it.
    configure_map();
    stim.config_write(SIDE_WEST, 0, 12'(bounced), 32'(PORT_OUTER));
    wait_sent(1000);
    stim.set_gaps(20, 90, 10);
    stim.background(20, 20, 0);
    repeat (random_range(150, 300)) @(posedge noc_clk);
    pulse_noc_reset(24);
    first_accesses(0, 3, 1);
    for (int n = 0; n < 3; n++) void'(west_agent.pass_through(bounced, n % 2));
    wait_quiet(12000, "noc_rst_n");

    // fab_rst_n
    configure_map();
    stim.background(20, 20, 1);
    repeat (random_range(200, 400)) @(posedge noc_clk);
    pulse_fab_reset(20);
    first_accesses(0, 3, 0);
    wait_quiet(12000, "fab_rst_n");

    // mc_rst_n
    stim.background(20, 20, 1);
    repeat (random_range(200, 400)) @(posedge noc_clk);
    pulse_mc_reset(24);
    first_accesses(2, 2, 1);
    wait_quiet(12000, "mc_rst_n");

    // Two resets close together
    stim.set_gaps(0, 100, 0);
    stim.background(10, 10, 0);
    repeat (100) @(posedge noc_clk);
    pulse_mc_reset(12);
    first_accesses(0, 3, 1);
    repeat (40) @(posedge noc_clk);
    pulse_noc_reset(12);
    first_accesses(0, 3, 1);
    wait_quiet(12000, "mc_rst_n then noc_rst_n");
  endtask

  // Neighbour segment reset in mid-packet on each edge, then traffic in the first cycle after
  task automatic test_link_reset();
    noc_neighbour agent;
    reset_all();
    configure_map();
    set_all_routers(SIDE_WEST, 12'h043, 32'd1);
    for (int side = 0; side < 2; side++) begin
      agent = side == SIDE_WEST ? west_agent : east_agent;
      stim.background(10, 30, 1);

      // Configuration packets in the stream leave credits pending at the ingress when the
      // neighbour goes down; they rewrite the value already held
      for (int n = 0; n < 20; n++) begin
        void'(stim.neighbour_pass(side, 1));
        if (n % 3 == 0) stim.config_write(side, n % 4, 12'h043, 32'd1);
      end
      repeat (30) @(posedge noc_clk);
      for (int i = 0; i < 2000 && !agent.mid_packet(); i++) @(negedge noc_clk);
      if (!agent.mid_packet()) fail("neighbour never in mid-packet");
      $display("%0t: %s neighbour reset in mid-packet", $time, side == SIDE_WEST ? "west" : "east");
      agent.reset_begin();
      repeat (30) @(negedge noc_clk);
      for (int n = 0; n < 4; n++) void'(stim.neighbour_pass(side, n % 2));
      void'(stim.neighbour_memory(side, 1, 210));
      void'(stim.neighbour_memory(side, 0, 210));
      agent.reset_end(side == SIDE_WEST ? west_rx_up : east_rx_up);

      // Requests toward the neighbour wait until the segment has seen its up rise
      repeat (40) @(posedge noc_clk);
      void'(fab_agent[side == SIDE_WEST ? 0 : 3].read(4'd9, stim.address_of(side == SIDE_WEST ? REGION_WEST : REGION_EAST, 0, 7),
                                                      3));
      wait_quiet(12000, side == SIDE_WEST ? "west neighbour reset" : "east neighbour reset");

      // Both VCs toward this neighbour used to their full depth, on counters reloaded when its
      // up rose, with every buffer along the segment filled behind them
      for (int v = 0; v < NUM_VCS; v++) agent.hold_credits[v] = 1;
      for (int n = 0; n < 36; n++) begin
        for (int v = 0; v < NUM_VCS; v++) void'(stim.neighbour_pass(1 - side, 1, v));
      end
      for (int i = 0; i < 3000 && (agent.occupancy[0] != VC_DEPTH || agent.occupancy[NUM_VCS - 1] != VC_DEPTH); i++)
        @(posedge noc_clk);
      repeat (200) @(posedge noc_clk);
      for (int v = 0; v < NUM_VCS; v++) begin
        if (agent.occupancy[v] != VC_DEPTH)
          fail($sformatf("%s link VC %0d stopped at %0d flits, its depth is %0d", side == SIDE_WEST ? "west" : "east", v,
                         agent.occupancy[v], VC_DEPTH));
        agent.hold_credits[v] = 0;
      end
      wait_quiet(6000, side == SIDE_WEST ? "full depth toward the west" : "full depth toward the east");
    end
  endtask

  // Fences, and a neighbour that keeps its up high but stops returning credits
  task automatic test_fences();
    noc_packet stray;
    longint received;
    reset_all();
    configure_map();

    // Router 0's outer port fenced under a stream from the west
    for (int n = 0; n < 30; n++) void'(stim.neighbour_pass(SIDE_WEST, 1));
    repeat (60) @(posedge noc_clk);
    @(negedge noc_clk);
    stim.config_write(SIDE_EAST, 0, 12'h041, 32'h1);
    model.pass_relax(SIDE_EAST);
    west_agent.pass_optional = 1;
    for (int n = 0; n < 40; n++) void'(stim.neighbour_pass(SIDE_WEST, 1));
    for (int n = 0; n < 8; n++) stim.random_burst(n % 4, REGION_LOCAL, n % 2, 3);
    wait_sent(3000);
    west_agent.pass_optional = 0;
    stim.config_write(SIDE_EAST, 0, 12'h041, 32'h0);
    wait_sent(2000);
    for (int n = 0; n < 20; n++) void'(stim.neighbour_pass(SIDE_WEST, n % 2));
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 40 + n));
    wait_quiet(6000, "west port fence");

    // Router 3's outer port fenced: traffic to and from the east is dropped, the rest goes on
    stim.config_write(SIDE_WEST, 3, 12'h041, 32'h1);
    wait_sent(2000);
    west_agent.pass_optional = 1;
    east_agent.pass_optional = 1;
    model.pass_relax(SIDE_WEST);
    for (int n = 0; n < 20; n++) begin
      void'(stim.neighbour_pass(SIDE_WEST, 1));
      void'(stim.neighbour_pass(SIDE_EAST, 1));
    end
    west_agent.pass_optional = 0;
    east_agent.pass_optional = 0;
    for (int n = 0; n < 12; n++) stim.random_burst(n % 4, REGION_LOCAL, n % 2, 3);
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 50 + n));
    wait_sent(3000);
    stim.config_write(SIDE_WEST, 3, 12'h041, 32'h0);
    wait_sent(2000);
    for (int n = 0; n < 10; n++) begin
      void'(stim.neighbour_pass(SIDE_WEST, n % 2));
      void'(stim.neighbour_pass(SIDE_EAST, n % 2));
    end
    wait_quiet(6000, "outer port fence");

    // Router 2's inner output, then router 1's outer output, fenced under a stream from the
    // east. Strays sent once the fence holds must be dropped, and after the fence is lifted
    // the cut packet's tail must not hold up the stream.
    for (int router = 2; router > 0; router--) begin
      for (int n = 0; n < 30; n++) void'(stim.neighbour_pass(SIDE_EAST, 1, n % NUM_VCS));
      repeat (60) @(posedge noc_clk);
      @(negedge noc_clk);
      stim.config_write(SIDE_WEST, router, 12'h041, router == 2 ? 32'h2 : 32'h1);
      model.pass_relax(SIDE_WEST);
      east_agent.pass_optional = 1;
      for (int n = 0; n < 30; n++) void'(stim.neighbour_pass(SIDE_EAST, 1, n % NUM_VCS));
      east_agent.pass_optional = 0;
      wait_sent(3000);
      send_strays(SIDE_EAST, {SEG_ID - 3'd1, 3'd6}, 4);
      wait_sent(2000);
      repeat (100) @(posedge noc_clk);
      stim.config_write(SIDE_WEST, router, 12'h041, 32'h0);
      wait_sent(2000);
      for (int n = 0; n < 20; n++) void'(stim.neighbour_pass(SIDE_EAST, n % 2));
      wait_quiet(6000, router == 2 ? "router 2 inner fence" : "router 1 outer fence");
    end

    // A fenced memory partition port and a fenced fabric port: their requests time out
    set_all_routers(SIDE_WEST, 12'h043, 32'd1);
    stim.config_write(SIDE_WEST, 4, 12'h041, 32'h2);
    stim.config_write(SIDE_WEST, 2, 12'h041, 32'h4);
    wait_sent(2000);
    fab_agent[1].expect_timeout = 1;
    fab_agent[2].expect_timeout = 1;
    for (int n = 0; n < 4; n++) begin
      stim.random_burst(1, REGION_LOCAL, n % 2, 3);
      stim.random_burst(2, REGION_LOCAL, n % 2, 3);
    end
    fab_agent[1].expect_timeout = 0;
    fab_agent[2].expect_timeout = 0;
    for (int n = 0; n < 6; n++) begin
      stim.random_burst(0, REGION_LOCAL, n % 2, 3);
      stim.random_burst(3, REGION_LOCAL, n % 2, 3);
    end
    wait_quiet(4000, "fenced memory and fabric ports");
    stim.config_write(SIDE_WEST, 4, 12'h041, 32'h0);
    stim.config_write(SIDE_WEST, 2, 12'h041, 32'h0);
    wait_sent(2000);
    for (int n = 0; n < 6; n++) begin
      stim.random_burst(1, REGION_LOCAL, n % 2, 3);
      stim.random_burst(2, REGION_LOCAL, n % 2, 3);
    end
    wait_quiet(4000, "after the port fences");

    // The memory partition's port to router 0 fenced while responses stream to the west:
    // the packet on the wire is closed with a poisoned tail
    received = west_agent.packets_received;
    west_agent.drain_percent[REQUEST_VCS] = 10;
    for (int n = 0; n < 30; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 64 + n));
    for (int i = 0; i < 2000 && west_agent.packets_received < received + 3; i++) @(posedge noc_clk);
    repeat (150) @(posedge noc_clk);
    @(negedge noc_clk);
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'h1);
    model.relax_neighbour(SIDE_WEST);
    repeat (300) @(posedge noc_clk);
    west_agent.drain_percent[REQUEST_VCS] = 100;
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'h0);
    wait_sent(1000);
    repeat (100) @(posedge noc_clk);
    model.forget_optional();
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 100 + n));
    wait_quiet(3000, "memory port fenced under responses");

    // Credit time-out on router 3's outer output
    stim.config_write(SIDE_WEST, 3, 12'h042, 32'd2);
    wait_sent(2000);
    east_agent.hold_credits[0] = 1;
    $display("%0t: east neighbour holds its VC 0 credits", $time);
    west_agent.pass_optional = 1;
    for (int n = 0; n < 12; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd4}, 1));
    west_agent.pass_optional = 0;
    for (int n = 0; n < 8; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 60 + n));
    for (int n = 0; n < 8; n++) stim.random_burst(n % 4, REGION_LOCAL, n % 2, 3);

    // Traffic to the memory must finish while the east neighbour still holds its credits
    for (int i = 0; i < 8000 && model.neighbour_outstanding() + model.fabric_outstanding() + stim.queued() != 0; i++)
      @(posedge noc_clk);
    if (model.neighbour_outstanding() + model.fabric_outstanding() + stim.queued() != 0) begin
      fail("traffic to the memory did not get past the stalled east output");
      stim.report_state();
    end
    east_agent.hold_credits[0] = 0;
    wait_quiet(2000, "credit time-out");

    // The time-out fence holds until up falls and rises, so these must not arrive
    for (int n = 0; n < 4; n++) begin
      stray = new();
      stray.opcode = OP_READ_REQ;
      stray.dest = {SEG_ID + 3'd1, 3'd4};
      stray.src = {SEG_ID - 3'd1, 3'd7};
      stray.tag = 13'h1f00 + 13'(n);
      stray.vc = class_vc(0, stray.dest, '1);
      west_agent.send(stray);
    end
    wait_sent(2000);
    repeat (200) @(posedge noc_clk);
    @(negedge noc_clk);
    east_agent.reset_begin();
    repeat (20) @(negedge noc_clk);
    east_agent.reset_end(east_rx_up);
    repeat (60) @(posedge noc_clk);
    for (int n = 0; n < 10; n++) void'(stim.neighbour_pass(SIDE_WEST, n % 2));
    for (int n = 0; n < 4; n++) void'(fab_agent[2].read(4'(n), stim.address_of(REGION_EAST, 2, n), 1));
    wait_quiet(6000, "after the time-out fence");
  endtask

  // Configuration from reset with every clock gate off, then interleaved with a stream
  task automatic test_config();
    logic [5:0] bounced = {SEG_ID + 3'd1, 3'd1};
    reset_all();
    repeat (300) @(posedge noc_clk);

    // From reset, no traffic
    stim.config_write(SIDE_WEST, 2, 12'h040, 32'h2);
    stim.map_region(SIDE_WEST, 2, 0, 0, WEST_MEM);
    stim.config_write(SIDE_WEST, 4, 12'h040, 32'h8);
    stim.config_write(SIDE_WEST, 0, 12'(bounced), 32'(PORT_OUTER));
    stim.config_write(SIDE_EAST, 1, 12'h043, 32'd3);
    stim.config_write(SIDE_WEST, 3, 12'h0ff, 32'hffff_ffff);
    stim.config_write(SIDE_WEST, 5, 12'h041, 32'hf);
    wait_sent(2000);
    for (int n = 0; n < 10; n++) stim.random_burst(2, REGION_LOCAL, n % 2, 3);
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(n % 2, n % 3 == 0, 80 + n));
    for (int n = 0; n < 4; n++) void'(west_agent.pass_through(bounced, n % 2));
    for (int n = 0; n < 4; n++) void'(stim.neighbour_pass(SIDE_EAST, 1));
    for (int n = 0; n < 6; n++) stim.random_burst(1, REGION_LOCAL, n % 2, 3);
    wait_quiet(6000, "configuration from reset");

    // Configuration packets on VC 0 between the packets of a VC 0 stream
    for (int n = 0; n < 40; n++) begin
      void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd4}, 1, 0));
      if (n % 4 == 1) void'(west_agent.config_packet({SEG_ID, 3'(n % 4)}, 12'h043, 32'(n), 0));
      if (n % 4 == 3) void'(west_agent.config_packet({SEG_ID + 3'd2, 3'd1}, 12'h041, 32'h0, 0));
      if (n % 8 == 5) void'(west_agent.config_packet({SEG_ID, 3'd6}, 12'h041, 32'hf, 0));
    end
    void'(west_agent.config_packet({SEG_ID, 3'd2}, 12'h040, 32'hf, 0));
    void'(west_agent.config_packet({SEG_ID, 3'd4}, 12'h040, 32'hf, 0));
    wait_quiet(6000, "configuration in a stream");
    for (int n = 0; n < 8; n++) stim.random_burst(2, REGION_LOCAL, n % 2, 1);
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(n % 2, 0, 90 + n));
    wait_quiet(4000, "after the stream");

    // Region order: the first enabled match wins, and a disabled region is skipped
    configure_map();
    stim.map_region(SIDE_EAST, 0, 5, REGION_WEST, EAST_MEM);
    stim.map_region(SIDE_EAST, 0, 6, REGION_UNMAPPED, WEST_MEM);
    stim.config_write(SIDE_EAST, 0, 12'h09a, {1'b0, 25'd0, WEST_MEM});
    stim.config_write(SIDE_EAST, 0, 12'h09c, 32'h0);
    stim.config_write(SIDE_EAST, 0, 12'h09d, 32'h0);
    stim.config_write(SIDE_EAST, 0, 12'h09e, {1'b1, 25'd0, {SEG_ID + 3'd2, LOCAL_MEM}});
    wait_sent(1000);
    for (int n = 0; n < 3; n++) begin
      void'(fab_agent[0].read(4'(n), stim.address_of(REGION_WEST, 0, 40 + n), 1));
      void'(fab_agent[0].read(4'(n + 4), stim.address_of(REGION_UNMAPPED, 0, 40 + n), 1));
      void'(fab_agent[1].read(4'(n + 8), stim.address_of(REGION_UNMAPPED, 1, 40 + n), 1));
    end
    wait_quiet(3000, "region order");
    stim.config_write(SIDE_EAST, 0, 12'h09e, 32'h0);
    wait_sent(1000);
    void'(fab_agent[0].read(4'd3, stim.address_of(REGION_UNMAPPED, 0, 50), 1));
    wait_quiet(3000, "region disabled");

    // Both edges write one register in the same cycle: west first, so east's value stays
    @(negedge noc_clk);
    stim.config_write(SIDE_WEST, 1, 12'h086, {1'b1, 25'd0, WEST_MEM});
    stim.config_write(SIDE_EAST, 1, 12'h086, {1'b1, 25'd0, EAST_MEM});
    wait_sent(1000);
    for (int n = 0; n < 4; n++) void'(fab_agent[1].read(4'(n), stim.address_of(REGION_WEST, 1, n), 1));
    wait_quiet(4000, "both edges in one cycle");

    // Requests of the west half routed on to router 3's memory port, so that its inner input
    // carries write data to the memory output
    stim.config_write(SIDE_WEST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    stim.config_write(SIDE_WEST, 1, 12'(MEM_NODE), 32'(PORT_INNER));
    stim.config_write(SIDE_WEST, 2, 12'(MEM_NODE), 32'(PORT_OUTER));
    wait_sent(1000);
    for (int n = 0; n < 16; n++) begin
      void'(stim.neighbour_memory(SIDE_WEST, 1, 140 + n, n % 4 == 3));
      void'(fab_agent[n % 3].write(4'(n), stim.address_of(REGION_LOCAL, n % 3, 140 + n), 1));
    end
    wait_quiet(4000, "memory requests through router 3");
    for (int n = 0; n < 16; n++) begin
      void'(stim.neighbour_memory(SIDE_WEST, 0, 140 + n));
      void'(fab_agent[n % 3].read(4'(n), stim.address_of(REGION_LOCAL, n % 3, 140 + n), 1));
    end
    wait_quiet(4000, "reads through router 3");

    // Every route table entry of every router, set eastward from the west edge and checked from
    // the west edge, then set westward from the east edge, through its write queue, and checked
    // from the east edge. Any entry that keeps its old port turns its packet off the path or into
    // a loop.
    for (int direction = 0; direction < 2; direction++) begin
      for (int r = 0; r < 4; r++) begin
        for (int n = 0; n < 64; n++)
          stim.config_write(direction == 0 ? SIDE_WEST : SIDE_EAST, r, 12'(n),
                            32'(direction == 0 ? noc_config::eastward(r) : noc_config::westward(r)));
      end
      wait_sent(4000);
      for (int n = 0; n < 64; n++) begin
        if (direction == 0) void'(west_agent.pass_through(6'(n), n % 2));
        else void'(east_agent.pass_through(6'(n), n % 2));
      end
      wait_quiet(4000, direction == 0 ? "every route eastward" : "every route westward");
    end
  endtask

  // Response room, contention and same-ID order
  task automatic test_ordering();
    int cycles;
    reset_all();
    configure_map();

    // 4 KB bursts
    void'(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 0), 127));
    void'(fab_agent[0].read(4'd2, stim.address_of(REGION_WEST, 0, 64), 127));
    void'(fab_agent[3].write(4'd3, stim.address_of(REGION_LOCAL, 3, 128), 127));
    void'(fab_agent[3].read(4'd3, stim.address_of(REGION_LOCAL, 3, 128), 127));
    wait_quiet(10000, "4 KB bursts");

    // Same ID and line: a read issued once the write's response is back returns the written
    // data, also when the write's beats straggle
    for (int n = 0; n < 16; n++) begin
      longint answers_before = fab_agent[2].b_count;
      fab_agent[2].gap_percent = n < 8 ? 0 : 80;
      void'(fab_agent[2].write(4'd6, stim.address_of(n % 2 ? REGION_WEST : REGION_LOCAL, 2, 700 + n), 1, 5, 1, n % 3 == 0));
      for (int i = 0; i < 400 && fab_agent[2].b_count == answers_before; i++) @(posedge fab_clk);
      void'(fab_agent[2].read(4'd6, stim.address_of(n % 2 ? REGION_WEST : REGION_LOCAL, 2, 700 + n), 1));
    end
    wait_quiet(4000, "same-ID read after write");
    fab_agent[2].gap_percent = 0;

    // A read held behind its ID's remote transaction, then a write of its line with that ID,
    // which may pass it because reads and writes are ordered apart
    west_agent.response_delay_min = 150;
    west_agent.response_delay_max = 150;
    for (int n = 0; n < 4; n++) begin
      longint reads_before = fab_agent[0].ar_count;
      longint west_flits = west_agent.flits_sent;
      mc_agent.watch_line = stim.line_of(REGION_LOCAL, 0, 720 + n);
      mc_agent.watch_reads = 0;
      void'(fab_agent[0].read(4'd0, stim.address_of(REGION_WEST, 0, 720 + n), 1));
      void'(fab_agent[0].read(4'd0, stim.address_of(REGION_LOCAL, 0, 720 + n), 1));
      for (int i = 0; i < 100 && fab_agent[0].ar_count < reads_before + 2; i++) @(posedge fab_clk);
      void'(fab_agent[0].write(4'd0, stim.address_of(REGION_LOCAL, 0, 720 + n), 1));

      // The local read must not leave before the remote read's response has even been sent
      for (int i = 0; i < 2000 && mc_agent.watch_reads == 0; i++) @(posedge mc_clk);
      if (mc_agent.watch_reads == 0) fail("held local read never reached the controller");
      else if (west_agent.flits_sent == west_flits)
        fail("fab0 sent a read to the memory while a read of its ID was outstanding at the west neighbour");
      wait_quiet(3000, "same-ID read held behind a remote read, then a write");
    end
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;

    // fab1 holds RREADY and BREADY low; the other ports' responses still drain
    fab_agent[1].rready_hold = 1;
    fab_agent[1].bready_hold = 1;
    for (int n = 0; n < 24; n++) stim.random_burst(1, stim.random_region(1), n % 2, 15);
    repeat (400) @(posedge noc_clk);
    stim.background(20, 20, 1);
    for (cycles = 0; cycles < 15000 && stim.others_outstanding(1) != 0; cycles++) @(posedge noc_clk);
    if (stim.others_outstanding(1) != 0) begin
      fail("responses to other ports blocked while fab1 held RREADY and BREADY low");
      stim.report_state();
    end
    fab_agent[1].rready_hold = 0;
    fab_agent[1].bready_hold = 0;
    wait_quiet(10000, "RREADY held low");

    // Two inputs contend for one output VC, and one input holds heads for two outputs.
    // Round robin at router 1's inner output lets neither its outer nor its fabric input
    // send more than a few packets in a row while the other waits.
    east_agent.record_arrivals = 1;
    east_agent.arrival_src.delete();
    for (int n = 0; n < 30; n++) begin
      void'(west_agent.pass_through(EAST_MEM, 1));
      void'(fab_agent[1].write(4'(n % 4), stim.address_of(REGION_EAST, 1, n), 1));
      void'(fab_agent[0].write(4'(n % 4), stim.address_of(REGION_EAST, 0, n), 1));
    end
    for (int n = 0; n < 20; n++) begin
      void'(stim.neighbour_memory(SIDE_WEST, 1, 100 + n));
      void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd1}, 1));
    end
    wait_quiet(10000, "contention");
    east_agent.record_arrivals = 0;
    check_round_robin(east_agent.arrival_src, {SEG_ID, 3'd1});

    // Memory merge with all four router ports backed up by writes: router 0's port, fed by
    // the west neighbour and fab0, must not wait behind a long run of the other three
    mc_agent.command_log.delete();
    mc_agent.record_commands = 1;
    for (int n = 0; n < 12; n++) begin
      void'(stim.neighbour_memory(SIDE_WEST, 1, 160 + n));
      for (int p = 0; p < 4; p++) void'(fab_agent[p].write(4'(n), stim.address_of(REGION_LOCAL, p, 160 + n), 1));
    end
    wait_quiet(6000, "merge of four ports");
    mc_agent.record_commands = 0;
    check_merge(mc_agent.command_log);

    // Same-ID reads to one remote memory while VC 1 through routers 2 to 0 is congested
    west_agent.drain_percent[1] = 8;
    for (int n = 0; n < 40; n++) void'(east_agent.pass_through({SEG_ID - 3'd1, 3'd1}, 1, 1));
    for (int n = 0; n < 24; n++) begin
      void'(fab_agent[2].read(4'd5, stim.address_of(REGION_WEST, 2, n), random_range(0, 3)));
      if (n % 6 == 5) void'(fab_agent[2].read(4'd5, stim.address_of(REGION_LOCAL, 2, n), 1));
      if (n % 4 == 0) void'(fab_agent[2].write(4'd5, stim.address_of(REGION_WEST, 2, 40 + n), 1));
    end
    wait_quiet(15000, "same-ID reads with a congested VC");
    west_agent.drain_percent[1] = 100;

    // Router 1's outer output shared by its inner, fabric and memory inputs: router 0 sends
    // its memory requests on to router 1, whose answers to the west leave by that output
    stim.config_write(SIDE_WEST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    wait_sent(1000);
    for (int n = 0; n < 24; n++) begin
      void'(east_agent.pass_through({SEG_ID - 3'd1, 3'(n % 8)}, n % 3 != 0));
      void'(fab_agent[1].write(4'(n % 4), stim.address_of(REGION_WEST, 1, 200 + n), 1));
      void'(stim.neighbour_memory(SIDE_WEST, n % 2, 200 + n));
      void'(fab_agent[0].read(4'(n % 4), stim.address_of(REGION_LOCAL, 0, 200 + n), 1));
    end
    wait_quiet(8000, "three inputs to router 1's outer output");
    stim.config_write(SIDE_WEST, 0, 12'(MEM_NODE), 32'(PORT_MEM));
    wait_sent(1000);

    // A write burst whose data stops at a line boundary, with the next AW waiting, must not
    // hold up the reads of its port
    fab_agent[2].w_stop_beat = 2;
    void'(fab_agent[2].write(4'd1, stim.address_of(REGION_LOCAL, 2, 800), 7));
    void'(fab_agent[2].write(4'd2, stim.address_of(REGION_LOCAL, 2, 804), 1));
    begin
      longint beats_before = fab_agent[2].r_beats;
      repeat (100) @(posedge fab_clk);
      for (int n = 0; n < 6; n++) void'(fab_agent[2].read(4'(4 + n), stim.address_of(REGION_LOCAL, 2, 820 + n), 1));
      for (int i = 0; i < 1500 && fab_agent[2].r_beats < beats_before + 12; i++) @(posedge fab_clk);
      if (fab_agent[2].r_beats < beats_before + 12)
        fail($sformatf("fab2 returned %0d of 12 read beats while its write data waited", fab_agent[2].r_beats - beats_before));
    end
    fab_agent[2].w_stop_beat = -1;
    wait_quiet(4000, "reads beside a waiting write");
  endtask

  // Longest run of packets from one input of router 1 while the other input still had packets
  // to come, over the arrivals at the east edge
  function automatic void check_round_robin(logic [5:0] sources[$], logic [5:0] fabric_node);
    int last_fabric = -1;
    int last_outer = -1;
    int run = 0;
    bit run_fabric;
    foreach (sources[i]) begin
      if (sources[i] == fabric_node) last_fabric = i;
      else last_outer = i;
    end
    foreach (sources[i]) begin
      if (i > 0 && (sources[i] == fabric_node) == run_fabric) run++;
      else run = 1;
      run_fabric = sources[i] == fabric_node;
      if (run > 4 && i < (run_fabric ? last_outer : last_fabric))
        fail($sformatf("router 1 sent %0d packets in a row from its %s input while the other waited", run,
                       run_fabric ? "fabric" : "outer"));
    end
  endfunction

  // Longest run of controller commands from routers 1 to 3 while router 0's port still had
  // commands to come. The owner field of the line address names the source.
  function automatic void check_merge(logic [LINE_ADDR_W-1:0] lines[$]);
    int last_port0 = -1;
    int run = 0;
    foreach (lines[i]) if (lines[i][17:15] == 3'd0 || lines[i][17:15] == 3'(SOURCE_WEST)) last_port0 = i;
    foreach (lines[i]) begin
      if (lines[i][17:15] == 3'd0 || lines[i][17:15] == 3'(SOURCE_WEST)) run = 0;
      else run++;
      if (run > 8 && i < last_port0) begin
        fail($sformatf("memory merge took %0d commands from routers 1 to 3 while router 0's port waited", run));
        break;
      end
    end
  endfunction

  // Remap a region under traffic, then a fabric reset and an access to it
  task automatic test_remap();
    reset_all();
    configure_map();
    stim.set_gaps(30, 100, 0);
    for (int n = 0; n < 30; n++) begin
      stim.random_burst(0, REGION_WEST, n % 2, 3);
      stim.random_burst(1, REGION_WEST, n % 3 == 0, 3);
      stim.random_burst(2, REGION_LOCAL, n % 2, 3);
    end
    repeat (150) @(posedge noc_clk);
    @(negedge noc_clk);
    model.open_remap_window();
    for (int r = 0; r < 4; r++) stim.config_write(SIDE_WEST, r, 12'h086, {1'b1, 25'd0, EAST_MEM});
    model.remap_pending();
    for (int n = 0; n < 20; n++) begin
      stim.random_burst(0, REGION_WEST, n % 2, 3);
      stim.random_burst(1, REGION_WEST, n % 2, 3);
    end
    wait_quiet(10000, "remap under traffic");
    model.close_remap_window();
    for (int n = 0; n < 6; n++) stim.random_burst(n % 2, REGION_WEST, n % 2, 3);
    wait_quiet(6000, "after the remap");

    stim.background(10, 10, 1);
    repeat (300) @(posedge noc_clk);
    pulse_fab_reset(16);
    void'(fab_agent[0].read(4'd3, stim.address_of(REGION_WEST, 0, 500), 1));
    void'(fab_agent[1].write(4'd3, stim.address_of(REGION_WEST, 1, 500), 1));
    void'(fab_agent[1].read(4'd3, stim.address_of(REGION_WEST, 1, 500), 1));
    wait_quiet(10000, "fabric reset after the remap");

    // Back to the west memory from the east edge, under traffic again
    for (int n = 0; n < 12; n++) stim.random_burst(3, REGION_WEST, n % 2, 7);
    repeat (100) @(posedge noc_clk);
    @(negedge noc_clk);
    model.open_remap_window();
    for (int r = 0; r < 4; r++) stim.config_write(SIDE_EAST, r, 12'h086, {1'b1, 25'd0, WEST_MEM});
    model.remap_pending();
    for (int n = 0; n < 12; n++) stim.random_burst(3, REGION_WEST, n % 2, 7);
    wait_quiet(10000, "second remap");
    model.close_remap_window();
    for (int n = 0; n < 4; n++) stim.random_burst(n, REGION_WEST, 1, 1);
    wait_quiet(6000, "after the second remap");
  endtask

  // FAB_TIMEOUT: a read that the controller or the remote memory withholds is answered with
  // SLVERR, and its late response must not reach the next read of that ID
  task automatic timeout_case(int port, bit remote);
    axi_txn t;
    longint cycles;
    logic [39:0] address = stim.address_of(remote ? REGION_WEST : REGION_LOCAL, port, 900);
    @(negedge noc_clk);
    if (remote) begin
      west_agent.withhold_responses = 1;
    end else begin
      mc_agent.withhold_line = address[39:6];
      mc_agent.withhold_enable = 1;
    end
    t = fab_agent[port].read(4'd11, address, 1);
    t.timeout_expected = 1;
    for (int n = 0; n < 6; n++) stim.random_burst(remote ? port : (port + 1) % 4, REGION_LOCAL, n % 2, 3, n);
    for (int i = 0; i < 4000 && !t.done; i++) @(posedge noc_clk);
    if (!t.done) begin
      fail($sformatf("fab%0d: no SLVERR after FAB_TIMEOUT", port));
    end else begin
      cycles = longint'(real'(t.done_time - t.issue_time) / noc_period);
      $display("fab%0d time-out answered after %0d cycles", port, cycles);
      if (cycles < 256 || cycles > 256 + 512 + 120)
        fail($sformatf("fab%0d: time-out after %0d cycles, FAB_TIMEOUT 1 allows 256 to 768", port, cycles));
    end

    // The late response reaches the port while a new read of the same ID waits behind it
    west_agent.withhold_responses = 0;
    void'(fab_agent[port].read(4'd11, address + 40'h200, 1));
    if (remote) begin
      west_agent.release_withheld();
    end else begin
      repeat (50) @(posedge noc_clk);
      mc_agent.release_withheld();
    end
    wait_quiet(3000, "read after the late response");
    void'(fab_agent[port].write(4'd11, address, 1));
    void'(fab_agent[port].read(4'd11, address, 1));
    wait_quiet(3000, "write and read after the time-out");
  endtask

  task automatic test_errors();
    noc_packet stray;
    axi_txn t;
    reset_all();
    configure_map();

    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 4; p++) stim.random_odd_burst(p);
    end
    void'(fab_agent[0].read(4'd2, stim.address_of(REGION_UNMAPPED, 0, 1), 3));
    void'(fab_agent[0].read(4'd2, stim.address_of(REGION_LOCAL, 0, 1), 3));
    void'(fab_agent[0].write(4'd2, stim.address_of(REGION_UNMAPPED, 0, 1), 1));
    void'(fab_agent[0].write(4'd2, stim.address_of(REGION_WEST, 0, 1), 1));
    t = fab_agent[2].write(4'd1, stim.address_of(REGION_LOCAL, 2, 7), 1);
    t.wstrb[0] = '0;
    t.wstrb[1] = '0;
    wait_quiet(6000, "DECERR and unsupported bursts");

    mc_agent.error_percent = 30;
    for (int n = 0; n < 10; n++) begin
      for (int p = 0; p < 4; p++) stim.random_burst(p, REGION_LOCAL, 0, 3);
      void'(stim.neighbour_memory(n % 2, 0, n));
    end
    wait_quiet(6000, "controller errors");
    mc_agent.error_percent = 0;

    west_agent.poison_percent = 50;
    for (int n = 0; n < 10; n++) stim.random_burst(n % 4, REGION_WEST, 0, 3);
    wait_quiet(6000, "poisoned responses");
    west_agent.poison_percent = 0;

    // Packets that a fabric port must drop
    stray = new();
    stray.opcode = OP_READ_REQ;
    stray.dest = {SEG_ID, 3'd1};
    stray.src = {SEG_ID - 3'd1, 3'd2};
    stray.tag = 13'h0abc;
    stray.vc = class_vc(0, stray.dest, '1);
    west_agent.send(stray);
    stray = new();
    stray.opcode = OP_WRITE_ACK;
    stray.dest = {SEG_ID, 3'd5};
    stray.src = {SEG_ID - 3'd1, 3'd4};
    stray.tag = 13'h0abd;
    stray.vc = class_vc(1, stray.dest, '1);
    west_agent.send(stray);
    wait_quiet(2000, "stray packets");

    // Requests cut with a poisoned tail, or left open until the next head on their VC
    void'(stim.neighbour_memory(SIDE_WEST, 1, 30, 0, 2, 0));
    void'(stim.neighbour_memory(SIDE_WEST, 1, 31, 0, 1, 1));
    void'(stim.neighbour_memory(SIDE_WEST, 0, 31));
    void'(stim.neighbour_memory(SIDE_EAST, 1, 32, 1, 0, 1));
    void'(stim.neighbour_memory(SIDE_EAST, 1, 33));
    void'(west_agent.pass_through({SEG_ID + 3'd2, 3'd4}, 1, 0, 3, 0));
    void'(west_agent.pass_through({SEG_ID + 3'd2, 3'd4}, 1, 0, 2, 1));
    void'(west_agent.pass_through({SEG_ID + 3'd2, 3'd4}, 1, 0));
    void'(east_agent.pass_through({SEG_ID - 3'd2, 3'd4}, 1, 0, 1, 1));
    void'(east_agent.pass_through({SEG_ID - 3'd2, 3'd4}, 0, 0));
    wait_quiet(3000, "cut packets");

    // Malformed requests at the memory partition: a write head with its tail set, a write with
    // two data flits, and a response sent to the memory node
    void'(stim.neighbour_memory(SIDE_WEST, 1, 34, 0, -1, 0, 0));
    void'(stim.neighbour_memory(SIDE_WEST, 1, 35, 0, -1, 0, 2));
    void'(stim.neighbour_memory(SIDE_WEST, 0, 35));
    stray = new();
    stray.opcode = OP_WRITE_ACK;
    stray.dest = MEM_NODE;
    stray.src = {SEG_ID + 3'd1, 3'd4};
    stray.tag = 13'h0abe;
    stray.vc = class_vc(1, stray.dest, '1);
    east_agent.send(stray);
    void'(stim.neighbour_memory(SIDE_EAST, 0, 36));
    wait_quiet(3000, "malformed requests");

    set_all_routers(SIDE_WEST, 12'h043, 32'd1);
    timeout_case(1, 0);
    timeout_case(0, 1);
  endtask

  // Random mixed traffic from every source
  task automatic test_random();
    axi_txn t;
    reset_all();
    configure_map();

    // Congestion alone may hold a response past a short FAB_TIMEOUT, so the rounds run
    // with a long one and the withheld tag at the end with a short one
    set_all_routers(SIDE_EAST, 12'h043, 32'd64);
    mc_agent.latency_min = random_range(2, 10);
    mc_agent.latency_max = mc_agent.latency_min + random_range(0, 80);
    mc_agent.ready_percent = random_range(40, 100);
    mc_agent.wready_percent = random_range(40, 100);
    mc_agent.interleave = chance(70);
    mc_agent.error_percent = random_range(0, 3);
    west_agent.drain_percent[random_range(0, NUM_VCS - 1)] = random_range(20, 100);
    east_agent.drain_percent[random_range(0, NUM_VCS - 1)] = random_range(20, 100);
    west_agent.interleave = chance(70);
    east_agent.interleave = chance(70);
    stim.set_gaps(random_range(0, 40), random_range(30, 100), random_range(0, 40));
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 25; n++) begin
        for (int p = 0; p < 4; p++) begin
          if (chance(5)) stim.random_odd_burst(p);
          else stim.random_burst(p, stim.random_region(1), chance(50), chance(20) ? 31 : 7, chance(50) ? p : -1);
        end
      end
      for (int n = 0; n < 40; n++) begin
        for (int side = 0; side < 2; side++) begin
          if (chance(50)) void'(stim.neighbour_memory(side, chance(50), random_range(0, 63), chance(30)));
          else void'(stim.neighbour_pass(side, chance(60)));
        end
      end
      wait_quiet(30000, $sformatf("random round %0d", round));
    end

    // A controller tag withheld past FAB_TIMEOUT while the other ports carry on
    set_all_routers(SIDE_EAST, 12'h043, 32'd2);
    mc_agent.withhold_line = stim.line_of(REGION_LOCAL, 2, 1000);
    mc_agent.withhold_enable = 1;
    t = fab_agent[2].read(4'd15, stim.address_of(REGION_LOCAL, 2, 1000), 1);
    t.timeout_expected = 1;
    for (int n = 0; n < 10; n++) begin
      stim.random_burst(0, stim.random_region(1), chance(50), 7);
      stim.random_burst(1, stim.random_region(1), chance(50), 7);
      stim.random_burst(3, stim.random_region(1), chance(50), 7);
    end
    for (int i = 0; i < 4000 && !t.done; i++) @(posedge noc_clk);
    if (!t.done) fail("fab2: no SLVERR after FAB_TIMEOUT");
    else if (real'(t.done_time - t.issue_time) / noc_period < 512.0 ||
             real'(t.done_time - t.issue_time) / noc_period > 512.0 + 512.0 + 120.0)
      fail($sformatf("fab2: time-out after %0.0f cycles, FAB_TIMEOUT 2 allows 512 to 1024",
                     real'(t.done_time - t.issue_time) / noc_period));
    mc_agent.release_withheld();
    wait_quiet(10000, "withheld tag");
  endtask

  // Counterexamples of the protocol models, each as a test
  task automatic test_protocol();
    axi_txn t;
    longint completed;
    reset_all();
    configure_map();
    set_all_routers(SIDE_WEST, 12'h043, 32'd1);

    // A packet cut by a neighbour reset must not resume after up rises
    east_agent.hold_credits[0] = 1;
    west_agent.pass_optional = 1;
    for (int n = 0; n < 6; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd6}, 1));
    west_agent.pass_optional = 0;
    for (int i = 0; i < 400 && east_agent.occupancy[0] < VC_DEPTH - 2; i++) @(posedge noc_clk);
    t = fab_agent[3].write(4'd2, stim.address_of(REGION_EAST, 3, 20), 1);
    repeat (100) @(posedge noc_clk);
    @(negedge noc_clk);
    east_agent.reset_begin();
    repeat (20) @(negedge noc_clk);
    east_agent.hold_credits[0] = 0;
    east_agent.reset_end(east_rx_up);
    repeat (40) @(posedge noc_clk);
    void'(fab_agent[2].read(4'd1, stim.address_of(REGION_EAST, 2, 21), 1));
    wait_quiet(4000, "cut packet after a neighbour reset");

    // A credit time-out fence lifted by FENCE closes the open packet with a poisoned tail
    stim.config_write(SIDE_WEST, 3, 12'h042, 32'd1);
    wait_sent(1000);
    east_agent.hold_credits[0] = 1;
    west_agent.pass_optional = 1;
    for (int n = 0; n < 6; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd6}, 1));
    west_agent.pass_optional = 0;
    for (int i = 0; i < 400 && east_agent.occupancy[0] < VC_DEPTH - 2; i++) @(posedge noc_clk);
    t = fab_agent[3].write(4'd3, stim.address_of(REGION_EAST, 3, 22), 1);
    repeat (150) @(posedge noc_clk);
    @(negedge noc_clk);
    east_agent.hold_credits[0] = 0;
    stim.config_write(SIDE_WEST, 3, 12'h041, 32'h0);
    for (int n = 0; n < 4; n++) void'(fab_agent[2].read(4'(n), stim.address_of(REGION_EAST, 2, 30 + n), 1));
    wait_quiet(4000, "time-out fence lifted by FENCE");
    stim.config_write(SIDE_WEST, 3, 12'h042, 32'd0);
    wait_sent(1000);

    // Credit time-outs toward the west while the west neighbour holds its VC 0 credits: on
    // router 0 with the stall from its inner input, on router 1, and on router 0 again with
    // the stall from packets that it turns back to the west. Strays sent after the time-out
    // must be dropped, and a FENCE write must lift it.
    for (int step = 0; step < 3; step++) begin
      int router = step == 1 ? 1 : 0;
      logic [5:0] turned = {SEG_ID + 3'd1, 3'd5};
      stim.config_write(SIDE_WEST, router, 12'h042, 32'd1);
      if (step == 2) stim.config_write(SIDE_WEST, 0, 12'(turned), 32'(PORT_OUTER));
      wait_sent(1000);
      west_agent.hold_credits[0] = 1;
      for (int n = 0; n < 20; n++) begin
        if (step == 2) void'(west_agent.pass_through(turned, 1));
        else void'(stim.neighbour_pass(SIDE_EAST, 1));
      end
      model.pass_relax(SIDE_WEST);
      for (int i = 0; i < 1000 && west_agent.occupancy[0] < VC_DEPTH; i++) @(posedge noc_clk);
      repeat (100) @(posedge noc_clk);
      send_strays(step == 2 ? SIDE_WEST : SIDE_EAST, step == 2 ? turned : {SEG_ID - 3'd1, 3'd6}, 3);
      wait_sent(1000);
      west_agent.hold_credits[0] = 0;
      repeat (200) @(posedge noc_clk);
      @(negedge noc_clk);
      stim.config_write(SIDE_WEST, router, 12'h041, 32'h0);
      stim.config_write(SIDE_WEST, router, 12'h042, 32'd0);
      wait_sent(1000);
      for (int n = 0; n < 6; n++) begin
        if (step == 2) void'(west_agent.pass_through(turned, n % 2));
        else void'(stim.neighbour_pass(SIDE_EAST, n % 2));
      end
      wait_quiet(4000, $sformatf("credit time-out on router %0d", router));
    end
    stim.config_write(SIDE_WEST, 0, 12'({SEG_ID + 3'd1, 3'd5}), 32'(PORT_INNER));
    wait_sent(1000);

    // Responses held in the east input while fab0 holds RREADY low, then a neighbour reset
    fab_agent[0].rready_hold = 1;
    for (int n = 0; n < 12; n++) void'(fab_agent[0].read(4'(n), stim.address_of(REGION_EAST, 0, 64 * n), 7));
    repeat (600) @(posedge noc_clk);
    @(negedge noc_clk);
    east_agent.reset_begin();
    repeat (20) @(negedge noc_clk);
    east_agent.reset_end(east_rx_up);
    repeat (100) @(posedge noc_clk);
    fab_agent[0].rready_hold = 0;
    wait_quiet(6000, "responses held across a neighbour reset");

    // The shortest noc_rst_n under a stream of write requests from the west
    for (int n = 0; n < 30; n++) begin
      void'(west_agent.pass_through({SEG_ID + 3'd1, 3'(n % 8)}, 1));
      if (n % 3 == 0) void'(stim.neighbour_memory(SIDE_WEST, 1, 120 + n));
    end
    repeat (40) @(posedge noc_clk);
    pulse_noc_reset(8);
    repeat (60) @(posedge noc_clk);
    for (int n = 0; n < 6; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'(n % 8)}, 1));
    first_accesses(0, 3, 1);
    wait_quiet(6000, "shortest noc_rst_n");
    configure_map();

    // mc_rst_n in the cycle after a read's second beat, then a read that may get the same tag
    for (int n = 0; n < 8; n++) stim.random_burst(n % 4, REGION_LOCAL, 0, 3);
    completed = mc_agent.reads_completed;
    for (int i = 0; i < 2000 && mc_agent.reads_completed == completed; i++) @(posedge mc_clk);
    pulse_mc_reset(10);
    first_accesses(0, 3, 0);
    wait_quiet(6000, "mc_rst_n after a second beat");

    // noc_rst_n while the controller holds every read; the old data comes back after the
    // new commands are waiting and must not reach any port
    mc_agent.withhold_all = 1;
    for (int p = 0; p < 4; p++) void'(fab_agent[p].read(4'(p), stim.address_of(REGION_LOCAL, p, 500), 1));
    for (int i = 0; i < 2000 && mc_agent.withheld_count() < 4; i++) @(posedge noc_clk);
    pulse_noc_reset(20);
    mc_agent.withhold_all = 0;
    for (int p = 0; p < 4; p++) void'(fab_agent[p].read(4'(p), stim.address_of(REGION_LOCAL, p, 501), 1));
    repeat (300) @(posedge noc_clk);
    mc_agent.release_withheld();
    wait_quiet(6000, "noc_rst_n with every tag held");
  endtask

  `include "tb/noc_segment_tb_corners.svh"
  `include "tb/noc_segment_tb_mem_cases.svh"
  `include "tb/noc_segment_tb_holds.svh"
`include "tb/noc_review_tests.svh"
  // Included by its path from the repository root, where every run of the bench is built
`include "tb/noc_segment_idle.svh"
`include "tb/noc_segment_tb_vcs.svh"

endmodule
