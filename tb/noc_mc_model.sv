// DDR controller on the mc_ port
module noc_mc_model
  import noc_pkg::*;
  import noc_model_pkg::*;
  import noc_tb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic                    cmd_write,
  input  logic [LINE_ADDR_W-1:0]  cmd_addr,
  input  logic [MC_TAG_W-1:0]     cmd_tag,
  input  logic                    wdata_valid,
  output logic                    wdata_ready,
  input  logic [MC_DATA_W-1:0]    wdata,
  input  logic [MC_STRB_W-1:0]    wdata_strb,
  input  logic                    wdata_last,
  output logic                    rdata_valid,
  output logic [MC_DATA_W-1:0]    rdata,
  output logic [MC_TAG_W-1:0]     rdata_tag,
  output logic                    rdata_last,
  output logic                    rdata_err
);

  noc_controller agent = new();

  initial begin
    cmd_ready = 1'b0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata = '0;
    rdata_tag = '0;
    rdata_last = 1'b0;
    rdata_err = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) agent.reset();
    else agent.step(cmd_valid, cmd_write, cmd_addr, cmd_tag, wdata_valid, wdata, wdata_strb, wdata_last);
    cmd_ready <= agent.cmd_ready;
    wdata_ready <= agent.wdata_ready;
    rdata_valid <= agent.rdata_valid;
    rdata <= agent.rdata;
    rdata_tag <= agent.rdata_tag;
    rdata_last <= agent.rdata_last;
    rdata_err <= agent.rdata_err;
  end

endmodule
