{
  "top": "coypu_rcb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/delay_line.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/reference_align.sv",
    "rtl/equalizer.sv",
    "rtl/interpolator.sv",
    "rtl/recombiner.sv",
    "rtl/snapshot.sv",
    "rtl/tap_store.sv",
    "rtl/update_log.sv",
    "rtl/update_booth_encoder.sv",
    "rtl/update_booth_rows.sv",
    "rtl/update_compressor.sv",
    "rtl/reciprocal.sv",
    "rtl/update_power.sv",
    "rtl/update_regressor.sv",
    "rtl/update_error.sv",
    "rtl/update_gain.sv",
    "rtl/update_step.sv",
    "rtl/update_delta.sv",
    "rtl/update_taps.sv",
    "rtl/update_engine.sv",
    "rtl/core_registers.sv",
    "rtl/ring_node.sv",
    "rtl/coypu_rcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coypu_rcb_tb",
    "files": [
      "tb/coypu_rcb_tb_pkg.sv",
      "tb/coypu_rcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=switch",
      "+test=capture_phase",
      "+test=parity",
      "+test=corner",
      "+test=resources"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/coypu_rcb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coypu_rcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hertz et al., Algorithms for implementing roots, inverse and inverse roots in hardware",
      "Libessart et al., A scaling-less Newton-Raphson pipelined implementation for a fixed-point inverse square root operator"
    ]
  }
}