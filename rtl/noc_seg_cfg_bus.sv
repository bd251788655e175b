// Configuration bus: takes one write a cycle from the edges, west first
module noc_seg_cfg_bus
  import noc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // West ingress
  input  logic                  west_valid,
  input  logic [LOCAL_W-1:0]    west_target,
  input  logic [CFG_ADDR_W-1:0] west_addr,
  input  logic [CFG_DATA_W-1:0] west_data,
  output logic                  west_grant,

  // East ingress
  input  logic                  east_valid,
  input  logic [LOCAL_W-1:0]    east_target,
  input  logic [CFG_ADDR_W-1:0] east_addr,
  input  logic [CFG_DATA_W-1:0] east_data,
  output logic                  east_grant,

  // Partitions: routers 0 to 3, then the memory partition
  output logic [4:0]            cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data
);

  // Arbitration
  logic [LOCAL_W-1:0] target;

  assign west_grant = west_valid;
  assign east_grant = east_valid && !west_valid;
  assign target = west_valid ? west_target : east_target;

  // Bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int partition = 0; partition < 5; partition++) begin
        cfg_valid[partition] <= (west_valid || east_valid) && (int'(target) == partition);
      end
    end
  end

  // Address and data are read only with a valid, so they load every cycle
  always_ff @(posedge clk) begin
    cfg_addr <= west_valid ? west_addr : east_addr;
    cfg_data <= west_valid ? west_data : east_data;
  end

endmodule
