{
  "top": "sau_ingress",
  "files": [
    "rtl/sau_clock_gate.sv",
    "rtl/sau_ingress_control.sv",
    "rtl/sau_ingress_counters.sv",
    "rtl/sau_ingress_link.sv",
    "rtl/sau_ingress_queue.sv",
    "rtl/sau_ingress_response.sv",
    "rtl/sau_ingress_select.sv",
    "rtl/sau_ingress_skid.sv",
    "rtl/sau_ingress_unpack.sv",
    "rtl/sau_ingress.sv"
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
    "top": "ingress_tb",
    "files": [
      "tests/ingress/ingress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=balanced +seed=1",
      "+test=skewed +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=counters +seed=1",
      "+test=stall +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sau_ref_pkg.sv",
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
