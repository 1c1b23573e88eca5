{
  "top": "flow_slice",
  "files": [
    "build/eco/rtl/flow_slice.sv",
    "build/eco/rtl/slice_*.sv",
    "build/eco/rtl/way_ram.sv",
    "build/eco/rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1199,
      "target_ns": 1.1199
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flow_cache_tb",
    "files": [
      "build/eco/rtl/flow_cache.sv",
      "build/eco/rtl/top_*.sv",
      "build/eco/rtl/line_buffer_ram.sv",
      "build/eco/rtl/queue_ram.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/sync_bit.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "tb/descriptor_driver.sv",
      "tb/axi_memory.sv",
      "tb/export_sink.sv",
      "tb/ring_master.sv",
      "tb/flow_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
      "+test=ring_regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/flow_cache_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow_slice/config.mk",
    "sdc": [
      "constraints/flow_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
