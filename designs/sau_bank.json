{
  "top": "sau_bank",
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
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sau_bank/config.mk",
    "sdc": [
      "constraints/sau_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
