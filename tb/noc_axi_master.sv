// AXI4 master on one fabric port
module noc_axi_master
  import noc_pkg::*;
  import noc_model_pkg::*;
  import noc_tb_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  output logic [AXI_ID_W-1:0]    awid,
  output logic [AXI_ADDR_W-1:0]  awaddr,
  output logic [7:0]             awlen,
  output logic [2:0]             awsize,
  output logic [1:0]             awburst,
  output logic                   awvalid,
  input  logic                   awready,
  output logic [AXI_DATA_W-1:0]  wdata,
  output logic [AXI_STRB_W-1:0]  wstrb,
  output logic                   wlast,
  output logic                   wvalid,
  input  logic                   wready,
  input  logic [AXI_ID_W-1:0]    bid,
  input  logic [1:0]             bresp,
  input  logic                   bvalid,
  output logic                   bready,
  output logic [AXI_ID_W-1:0]    arid,
  output logic [AXI_ADDR_W-1:0]  araddr,
  output logic [7:0]             arlen,
  output logic [2:0]             arsize,
  output logic [1:0]             arburst,
  output logic                   arvalid,
  input  logic                   arready,
  input  logic [AXI_ID_W-1:0]    rid,
  input  logic [AXI_DATA_W-1:0]  rdata,
  input  logic [1:0]             rresp,
  input  logic                   rlast,
  input  logic                   rvalid,
  output logic                   rready
);

  noc_fabric_master agent = new(PORT);

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    bready = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) agent.reset();
    else agent.step(awready, wready, bid, bresp, bvalid, arready, rid, rdata, rresp, rlast, rvalid, $realtime);
    awid <= agent.awid;
    awaddr <= agent.awaddr;
    awlen <= agent.awlen;
    awsize <= agent.awsize;
    awburst <= agent.awburst;
    awvalid <= agent.awvalid;
    wdata <= agent.wdata;
    wstrb <= agent.wstrb;
    wlast <= agent.wlast;
    wvalid <= agent.wvalid;
    bready <= agent.bready;
    arid <= agent.arid;
    araddr <= agent.araddr;
    arlen <= agent.arlen;
    arsize <= agent.arsize;
    arburst <= agent.arburst;
    arvalid <= agent.arvalid;
    rready <= agent.rready;
  end

endmodule
