{
  "top": "noc_mem",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/noc_sync.sv",
    "rtl/noc_reset_sync.sv",
    "rtl/noc_clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/noc_cdc_fifo.sv",
    "rtl/noc_mem*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "noc_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "noc_segment_tb",
    "files": [
      "rtl/noc_router*.sv",
      "rtl/noc_fab_*.sv",
      "rtl/noc_seg*.sv",
      "model/noc_model_pkg.sv",
      "tb/noc_tb_pkg.sv",
      "tb/noc_link_agent.sv",
      "tb/noc_axi_master.sv",
      "tb/noc_mc_model.sv",
      "tb/noc_segment_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_mem",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=link_reset",
      "+test=fences",
      "+test=config",
      "+test=ordering",
      "+test=remap",
      "+test=errors",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "data": []
  },
  "spec": "doc/interface.rst",
  "model": [
    "model/*.sv"
  ],
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/noc_mem.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
