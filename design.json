{
  "top": "sau_top",
  "files": [
    "rtl/sau_sync.sv",
    "rtl/sau_clock_gate.sv",
    "rtl/sau_data_ram.sv",
    "rtl/sau_tag_ram.sv",
    "rtl/sau_bank.sv",
    "rtl/sau_ingress.sv",
    "rtl/sau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sau_tb",
    "files": [
      "model/sau_ref_pkg.sv",
      "tb/sau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sau_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "sau_bank",
    "sau_ingress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sau_top/config.mk",
    "sdc": [
      "constraints/sau_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Multiply-Accumulate Unit Using High-Speed and Low Power Vedic Multiplier for Digital Signal Processors Applications (Jayaraj and Gopalan), parallel-prefix adder section"
    ]
  }
}