{
  "top": "mimodet_lane",
  "files": [
    "rtl/mimodet_pkg.sv",
    "rtl/lane_schedule_pkg.sv",
    "rtl/lane_demapper.sv",
    "rtl/lane_engine.sv",
    "rtl/lane_inverse_exponent.sv",
    "rtl/lane_llr_return.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_reciprocal.sv",
    "rtl/mimodet_clock_gate.sv",
    "rtl/mimodet_lane.sv",
    "rtl/mimodet_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mimodet_lane_tb",
    "files": [
      "tb/mimodet_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_engine"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=framing",
      "+test=reset",
      "+test=extreme",
      "+test=gaps +seed=2",
      "+test=gaps +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mimodet_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/mimodet_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_rate_mres",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA implementation of MIMO detection"
    ]
  }
}
