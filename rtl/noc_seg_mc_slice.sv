// Register slice between the memory partition and the controller port. Commands
// pass a full slice, with valid, data and ready registered, and read data, which
// has no ready, one register stage. Write data passes through, shown only once
// the controller has its command. The port budgets then count from the top's
// own mc_clk registers, in the flow as in flat timing.
module noc_seg_mc_slice
  import noc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Memory partition side
  input  logic                   mem_cmd_valid,
  output logic                   mem_cmd_ready,
  input  logic                   mem_cmd_write,
  input  logic [LINE_ADDR_W-1:0] mem_cmd_addr,
  input  logic [MC_TAG_W-1:0]    mem_cmd_tag,
  input  logic                   mem_wdata_valid,
  output logic                   mem_wdata_ready,
  input  logic [MC_DATA_W-1:0]   mem_wdata,
  input  logic [MC_STRB_W-1:0]   mem_wdata_strb,
  input  logic                   mem_wdata_last,
  output logic                   mem_rdata_valid,
  output logic [MC_DATA_W-1:0]   mem_rdata,
  output logic [MC_TAG_W-1:0]    mem_rdata_tag,
  output logic                   mem_rdata_last,
  output logic                   mem_rdata_err,

  // Controller side
  output logic                   mc_cmd_valid,
  input  logic                   mc_cmd_ready,
  output logic                   mc_cmd_write,
  output logic [LINE_ADDR_W-1:0] mc_cmd_addr,
  output logic [MC_TAG_W-1:0]    mc_cmd_tag,
  output logic                   mc_wdata_valid,
  input  logic                   mc_wdata_ready,
  output logic [MC_DATA_W-1:0]   mc_wdata,
  output logic [MC_STRB_W-1:0]   mc_wdata_strb,
  output logic                   mc_wdata_last,
  input  logic                   mc_rdata_valid,
  input  logic [MC_DATA_W-1:0]   mc_rdata,
  input  logic [MC_TAG_W-1:0]    mc_rdata_tag,
  input  logic                   mc_rdata_last,
  input  logic                   mc_rdata_err
);

  localparam int CMD_W = 1 + LINE_ADDR_W + MC_TAG_W;

  // Commands
  noc_seg_axi_channel #(.WIDTH(CMD_W)) u_cmd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mem_cmd_valid),
    .in_ready  (mem_cmd_ready),
    .in_data   ({mem_cmd_write, mem_cmd_addr, mem_cmd_tag}),
    .out_valid (mc_cmd_valid),
    .out_ready (mc_cmd_ready),
    .out_data  ({mc_cmd_write, mc_cmd_addr, mc_cmd_tag})
  );

  // Write data
  // Write data passes straight through, because the memory partition acknowledges
  // a write once both beats are taken at its pins. A slice here would take a line
  // that an mc_rst_n could then drop after its acknowledgement.
  //
  // The partition sends a line's data once the slice has taken its command, so a
  // beat could pass a command that the controller still refuses. A beat is shown
  // only while a write command taken at the pins lacks its data. At most three
  // lines are owed: two queued in the partition and one whose last beat waits at
  // its pins.
  logic [2:0] lines_owed;
  logic       data_owed;

  assign data_owed = lines_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_owed <= '0;
    end else begin
      lines_owed <= lines_owed
                  + 3'(mc_cmd_valid && mc_cmd_ready && mc_cmd_write)
                  - 3'(mc_wdata_valid && mc_wdata_ready && mc_wdata_last);
    end
  end

  assign mc_wdata_valid = mem_wdata_valid && data_owed;
  assign mem_wdata_ready = mc_wdata_ready && data_owed;
  assign mc_wdata = mem_wdata;
  assign mc_wdata_strb = mem_wdata_strb;
  assign mc_wdata_last = mem_wdata_last;

  // Read data
  logic rdata_clk;

  noc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (mc_rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    mem_rdata <= mc_rdata;
    mem_rdata_tag <= mc_rdata_tag;
    mem_rdata_last <= mc_rdata_last;
    mem_rdata_err <= mc_rdata_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rdata_valid <= 1'b0;
    end else begin
      mem_rdata_valid <= mc_rdata_valid;
    end
  end

endmodule
