{
  "top": "flow_cache",
  "files": [
    "build/eco/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1199,
      "target_ns": 1.1199
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_cache_tb",
    "files": [
      "build/eco/tb/descriptor_driver.sv",
      "build/eco/tb/axi_memory.sv",
      "build/eco/tb/export_sink.sv",
      "build/eco/tb/ring_master.sv",
      "build/eco/tb/flow_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=saturation",
      "+test=aging",
      "+test=flush",
      "+test=overflow",
      "+test=lines",
      "+test=axi_errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=drain_hazards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/flow_cache_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "tb/macros/fakeregfile_32x46.sv"
    },
    {
      "name": "flow_slice",
      "model": "rtl/flow_slice.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow_cache/config.mk",
    "sdc": [
      "constraints/flow_cache/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drains_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
