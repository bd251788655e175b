rtl/noc_pkg.sv
rtl/noc_sync.sv
rtl/noc_reset_sync.sv
rtl/noc_clock_gate.sv
rtl/sram_64x64.sv
rtl/noc_cdc_fifo.sv
rtl/noc_router_rr_arbiter.sv
rtl/noc_router_route_lookup.sv
rtl/noc_router_config.sv
rtl/noc_router_credit.sv
rtl/noc_router_vc_control.sv
rtl/noc_router_input.sv
rtl/noc_router_fab_input.sv
rtl/noc_router_alloc.sv
rtl/noc_router_crossbar.sv
rtl/noc_router_output.sv
rtl/noc_router_clock_enable.sv
rtl/noc_fab_slave.sv
rtl/noc_fab_packet.sv
rtl/noc_fab_adapter.sv
rtl/noc_router.sv
rtl/noc_mem_rx.sv
rtl/noc_mem_vc_buffer.sv
rtl/noc_mem_merge.sv
rtl/noc_mem_order.sv
rtl/noc_mem_mc.sv
rtl/noc_mem_resp.sv
rtl/noc_mem.sv
rtl/noc_seg_link_stage.sv
rtl/noc_seg_axi_channel.sv
rtl/noc_seg_axi_slice.sv
rtl/noc_seg_mc_slice.sv
rtl/noc_seg_cfg_bus.sv
rtl/noc_seg_cfg_stage.sv
rtl/noc_seg_strap_stage.sv
rtl/noc_seg_cfg_ingress.sv
rtl/noc_segment.sv
sim/ICGx2_ASAP7_75t_R.sv
sim/fakeregfile_64x64.sv
model/noc_model_pkg.sv
tb/noc_tb_pkg.sv
tb/noc_link_agent.sv
tb/noc_axi_master.sv
tb/noc_mc_model.sv
tb/noc_segment_tb.sv
