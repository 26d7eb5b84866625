{
  "top": "precoder",
  "files": [
    "rtl/precoder_pkg.sv",
    "rtl/beam_staging.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/float_add.sv",
    "rtl/float_normalize.sv",
    "rtl/float_round.sv",
    "rtl/float_rsqrt.sv",
    "rtl/ingress.sv",
    "rtl/lane_reduce.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_group.sv",
    "rtl/mbist_top.sv",
    "rtl/packer.sv",
    "rtl/part_convert.sv",
    "rtl/precoder.sv",
    "rtl/reset_sync.sv",
    "rtl/rsqrt.sv",
    "rtl/sequencer.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_beam.sv",
    "rtl/sram_channel.sv",
    "rtl/sram_factor.sv",
    "rtl/sram_solve.sv",
    "rtl/svd2x2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "precoder_tb",
    "files": [
      "tb/macros/macro_fault_pkg.sv",
      "tb/precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config_change",
      "+test=backpressure +seed=3",
      "+test=malformed",
      "+test=first_after_reset",
      "+test=reset_midtraffic",
      "+test=extremes",
      "+test=lambda_scale",
      "+test=mbist",
      "+test=mbist_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
