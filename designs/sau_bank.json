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
    "top": "sau_bank_tb",
    "files": [
      "tests/bank/sau_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_corner_cases.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=random",
      "+test=stream",
      "+test=directed",
      "+test=reset",
      "+test=gating",
      "+test=fp",
      "+test=walk",
      "+test=workload",
      "+test=shift"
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
