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
    "top": "flow_slice_tb",
    "files": [
      "build/eco/tb/flow_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "plusargs": [
      "+case=buffer",
      "+case=capacity",
      "+case=aging",
      "+case=flush",
      "+case=scan",
      "+case=skip_victim",
      "+case=direct_write",
      "+case=overflow_miss",
      "+case=scan_room",
      "+case=scan_hold",
      "+case=relocate,order_sweep",
      "+case=end_of_flow"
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
