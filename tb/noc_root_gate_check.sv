// Safety of the top's root clock gates, checked on an ungated run of the segment
//
// Every root gate's output is forced to follow its source clock, so each group
// runs as it would with no root gate. At each rising edge at which a gate would
// have been closed, no register of its group may change. The checker names the
// registers through the RTL's hierarchy, so it runs on the RTL only.

`define NOC_LINK_STATE(p) {p.out_flit, p.out_valid, p.in_credit, p.in_up}
`define NOC_CHANNEL_STATE(p) {p.out_valid, p.skid_valid, p.out_data, p.skid_data}
`define NOC_SLICE_STATE(p) {`NOC_CHANNEL_STATE(p.u_aw), `NOC_CHANNEL_STATE(p.u_w), `NOC_CHANNEL_STATE(p.u_b), \
  `NOC_CHANNEL_STATE(p.u_ar), `NOC_CHANNEL_STATE(p.u_r)}
`define NOC_CFG_STAGE_STATE(p) {p.out_valid, p.out_data, p.in_done}
`define NOC_INGRESS_STATE(p) {p.local_seg_id, p.request_valid, p.request_target, p.request_addr, p.request_data, \
  p.g_pending[0].owed_drop, p.g_pending[0].owed_write, p.pending[0], \
  p.g_pending[1].owed_drop, p.g_pending[1].owed_write, p.pending[1]}

// One group: the registers may change only at an edge where the gate is open
module noc_root_group_check #(
  parameter string NAME = "",
  parameter int WIDTH = 4096
)
(
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] state
);

  logic             closed = 1'b0;
  logic [WIDTH-1:0] previous;
  longint           closed_edges;

  always @(posedge clk) begin
    closed <= !enable;
    previous <= state;
    if (enable === 1'b0) closed_edges++;
  end

  always @(negedge clk) begin
    if (closed === 1'b1 && state !== previous)
      noc_model_pkg::fail($sformatf("root gate %s: a register of its group changed at an edge where the gate was closed", NAME));
  end

  final $display("root gate %s: closed at %0d edges", NAME, closed_edges);

endmodule

// Every group's registers, zero-extended to one width
module noc_root_gate_check;
  import noc_pkg::*;

  localparam int REQUEST_W = LOCAL_W + CFG_ADDR_W + CFG_DATA_W;
  localparam int EAST_DEPTH = 32;

  // Gates held open
  initial begin
    force noc_segment_tb.dut.west_clk = noc_segment_tb.dut.noc_clk;
    force noc_segment_tb.dut.east_clk = noc_segment_tb.dut.noc_clk;
    force noc_segment_tb.dut.mem_link_clk = noc_segment_tb.dut.noc_clk;
    force noc_segment_tb.dut.cfg_clk = noc_segment_tb.dut.noc_clk;
    force noc_segment_tb.dut.fab0_clk = noc_segment_tb.dut.fab_clk;
    force noc_segment_tb.dut.fab1_clk = noc_segment_tb.dut.fab_clk;
    force noc_segment_tb.dut.fab2_clk = noc_segment_tb.dut.fab_clk;
    force noc_segment_tb.dut.fab3_clk = noc_segment_tb.dut.fab_clk;
    force noc_segment_tb.dut.mc_slice_clk = noc_segment_tb.dut.mc_clk;
  end

  // West edge
  noc_root_group_check #(.NAME("u_root_gate_west")) u_west (
    .clk    (noc_segment_tb.dut.noc_clk),
    .enable (noc_segment_tb.dut.u_root_gate_west.u_icg.enable_latched),
    .state  ({`NOC_LINK_STATE(noc_segment_tb.dut.u_west_rx_stage),
              `NOC_LINK_STATE(noc_segment_tb.dut.u_west_tx_stage),
              `NOC_INGRESS_STATE(noc_segment_tb.dut.u_west_ingress),
              noc_segment_tb.dut.u_west_ingress.g_hold.hold_vc,
              noc_segment_tb.dut.u_west_ingress.g_hold.hold_owes})
  );

  // East edge
  noc_root_group_check #(.NAME("u_root_gate_east")) u_east (
    .clk    (noc_segment_tb.dut.noc_clk),
    .enable (noc_segment_tb.dut.u_root_gate_east.u_icg.enable_latched),
    .state  ({`NOC_LINK_STATE(noc_segment_tb.dut.u_east_rx_stage),
              `NOC_LINK_STATE(noc_segment_tb.dut.u_east_tx_stage),
              `NOC_INGRESS_STATE(noc_segment_tb.dut.u_east_ingress),
              noc_segment_tb.dut.u_east_ingress.g_queue.done,
              noc_segment_tb.dut.u_east_ingress.g_queue.count,
              noc_segment_tb.dut.u_east_ingress.g_queue.stale})
  );

  // Memory links
  noc_root_group_check #(.NAME("u_root_gate_mem_link")) u_mem_link (
    .clk    (noc_segment_tb.dut.noc_clk),
    .enable (noc_segment_tb.dut.u_root_gate_mem_link.u_icg.enable_latched),
    .state  ({`NOC_LINK_STATE(noc_segment_tb.dut.u_mem0_req_stage),
              `NOC_LINK_STATE(noc_segment_tb.dut.u_mem0_rsp_stage),
              `NOC_LINK_STATE(noc_segment_tb.dut.u_mem3_req_stage),
              `NOC_LINK_STATE(noc_segment_tb.dut.u_mem3_rsp_stage)})
  );

  // Configuration path and strap
  logic [REQUEST_W*EAST_DEPTH-1:0] east_queue;

  for (genvar entry = 0; entry < EAST_DEPTH; entry++) begin : g_east_queue
    assign east_queue[entry*REQUEST_W +: REQUEST_W] = noc_segment_tb.dut.u_cfg_bus.east_requests[entry];
  end

  noc_root_group_check #(.NAME("u_root_gate_cfg")) u_cfg (
    .clk    (noc_segment_tb.dut.noc_clk),
    .enable (noc_segment_tb.dut.u_root_gate_cfg.u_icg.enable_latched),
    .state  ({`NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_west_hop),
              `NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_east_hop),
              `NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_bus_west),
              `NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_bus_router0),
              `NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_bus_east),
              `NOC_CFG_STAGE_STATE(noc_segment_tb.dut.u_cfg_bus_router3),
              noc_segment_tb.dut.u_cfg_bus.west_held,
              noc_segment_tb.dut.u_cfg_bus.west_request,
              noc_segment_tb.dut.u_cfg_bus.write_ptr,
              noc_segment_tb.dut.u_cfg_bus.read_ptr,
              noc_segment_tb.dut.u_cfg_bus.count,
              noc_segment_tb.dut.u_cfg_bus.cfg_valid,
              noc_segment_tb.dut.u_cfg_bus.east_done,
              noc_segment_tb.dut.u_cfg_bus.cfg_addr,
              noc_segment_tb.dut.u_cfg_bus.cfg_data,
              east_queue,
              noc_segment_tb.dut.u_seg_id_pin.out_strap,
              noc_segment_tb.dut.u_seg_id_west.out_strap,
              noc_segment_tb.dut.u_seg_id_east.out_strap,
              noc_segment_tb.dut.u_seg_id_router0.out_strap,
              noc_segment_tb.dut.u_seg_id_router1.out_strap,
              noc_segment_tb.dut.u_seg_id_router2.out_strap,
              noc_segment_tb.dut.u_seg_id_router3.out_strap,
              noc_segment_tb.dut.u_seg_id_mem.out_strap})
  );

  // Fabric slices
  noc_root_group_check #(.NAME("u_root_gate_fab0")) u_fab0 (
    .clk    (noc_segment_tb.dut.fab_clk),
    .enable (noc_segment_tb.dut.u_root_gate_fab0.u_icg.enable_latched),
    .state  (`NOC_SLICE_STATE(noc_segment_tb.dut.u_fab_slice0))
  );

  noc_root_group_check #(.NAME("u_root_gate_fab1")) u_fab1 (
    .clk    (noc_segment_tb.dut.fab_clk),
    .enable (noc_segment_tb.dut.u_root_gate_fab1.u_icg.enable_latched),
    .state  (`NOC_SLICE_STATE(noc_segment_tb.dut.u_fab_slice1))
  );

  noc_root_group_check #(.NAME("u_root_gate_fab2")) u_fab2 (
    .clk    (noc_segment_tb.dut.fab_clk),
    .enable (noc_segment_tb.dut.u_root_gate_fab2.u_icg.enable_latched),
    .state  (`NOC_SLICE_STATE(noc_segment_tb.dut.u_fab_slice2))
  );

  noc_root_group_check #(.NAME("u_root_gate_fab3")) u_fab3 (
    .clk    (noc_segment_tb.dut.fab_clk),
    .enable (noc_segment_tb.dut.u_root_gate_fab3.u_icg.enable_latched),
    .state  (`NOC_SLICE_STATE(noc_segment_tb.dut.u_fab_slice3))
  );

  // Controller port slice
  noc_root_group_check #(.NAME("u_root_gate_mc")) u_mc (
    .clk    (noc_segment_tb.dut.mc_clk),
    .enable (noc_segment_tb.dut.u_root_gate_mc.u_icg.enable_latched),
    .state  ({`NOC_CHANNEL_STATE(noc_segment_tb.dut.u_mc_slice.u_cmd),
              noc_segment_tb.dut.u_mc_slice.lines_owed,
              noc_segment_tb.dut.u_mc_slice.mem_rdata_valid,
              noc_segment_tb.dut.u_mc_slice.mem_rdata,
              noc_segment_tb.dut.u_mc_slice.mem_rdata_tag,
              noc_segment_tb.dut.u_mc_slice.mem_rdata_last,
              noc_segment_tb.dut.u_mc_slice.mem_rdata_err})
  );

endmodule

bind noc_segment_tb noc_root_gate_check u_root_gate_check ();
