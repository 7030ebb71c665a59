{
  "top": "sau_ingress",
  "files": [
    "rtl/sau_bank.sv",
    "rtl/sau_clock_gate.sv",
    "rtl/sau_data_ram.sv",
    "rtl/sau_egress.sv",
    "rtl/sau_egress_arbiter.sv",
    "rtl/sau_egress_credits.sv",
    "rtl/sau_egress_fifo.sv",
    "rtl/sau_ingress.sv",
    "rtl/sau_int_add.sv",
    "rtl/sau_sync.sv",
    "rtl/sau_tag_ram.sv",
    "rtl/sau_top.sv",
    "rtl/sau_top_fence.sv",
    "rtl/sau_top_reset.sv"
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
    "sync": true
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
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sau_ingress/config.mk",
    "sdc": [
      "constraints/sau_ingress.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
