{
  "top": "sau_bank",
  "files": [
    "rtl/sau_clock_gate.sv",
    "rtl/sau_macro_clock_gate.sv",
    "rtl/sau_data_ram.sv",
    "rtl/sau_tag_ram.sv",
    "rtl/sau_int_add.sv",
    "rtl/sau_fp32_add.sv",
    "rtl/sau_bank_evict.sv",
    "rtl/sau_bank_forward.sv",
    "rtl/sau_bank_input.sv",
    "rtl/sau_bank_tag.sv",
    "rtl/sau_bank_victim.sv",
    "rtl/sau_bank_walker.sv",
    "rtl/sau_bank.sv"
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
      "rtl/sau_ingress_control.sv",
      "rtl/sau_ingress_counters.sv",
      "rtl/sau_ingress_link.sv",
      "rtl/sau_ingress_queue.sv",
      "rtl/sau_ingress_response.sv",
      "rtl/sau_ingress_select.sv",
      "rtl/sau_ingress_skid.sv",
      "rtl/sau_ingress_unpack.sv",
      "rtl/sau_ingress.sv",
      "rtl/sau_sync.sv",
      "rtl/sau_top_reset.sv",
      "rtl/sau_egress.sv",
      "rtl/sau_egress_arbiter.sv",
      "rtl/sau_egress_credits.sv",
      "rtl/sau_egress_fifo.sv",
      "rtl/sau_top_fence.sv",
      "rtl/sau_top.sv",
      "model/sau_ref_pkg.sv",
      "tb/sau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_corner_cases.hex"
    ],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=int_count",
      "+test=fp",
      "+test=evict",
      "+test=flush",
      "+test=credit",
      "+test=skewed",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=model"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sau_ref_pkg.sv",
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
