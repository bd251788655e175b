{
  "top": "noc_router",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/noc_sync.sv",
    "rtl/noc_reset_sync.sv",
    "rtl/noc_clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/noc_cdc_fifo.sv",
    "rtl/noc_router*.sv",
    "rtl/noc_fab_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "noc_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "noc_router_tb",
    "files": [
      "model/noc_model_pkg.sv",
      "tb/noc_tb_pkg.sv",
      "tb/noc_router_tb_pkg.sv",
      "tb/noc_axi_master.sv",
      "tb/noc_router_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=routes +router=2",
      "+test=workload",
      "+test=link_down",
      "+test=fences",
      "+test=fabric",
      "+test=ordering",
      "+test=timeouts",
      "+test=fab_reset",
      "+test=noc_reset +router=3",
      "+test=remap",
      "+test=random +seed=1 +router=0",
      "+test=random +seed=2 +router=3"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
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
      "constraints/noc_router.func.sdc"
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
