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
    "top": "mimodet_tb",
    "files": [
      "rtl/mimodet.sv",
      "rtl/mimodet_reset_sync.sv",
      "rtl/mimodet_sync.sv",
      "rtl/top_assembler.sv",
      "rtl/top_collector.sv",
      "rtl/top_dealer.sv",
      "rtl/top_egress.sv",
      "rtl/top_fifo_read.sv",
      "rtl/top_fifo_write.sv",
      "rtl/top_ingress.sv",
      "rtl/top_pin_fifo.sv",
      "rtl/top_readout.sv",
      "rtl/top_regroup.sv",
      "rtl/top_reset.sv",
      "rtl/top_scaler.sv",
      "tb/mimodet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loaded",
      "+test=config",
      "+test=extreme",
      "+test=reset",
      "+test=stall_reset",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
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
