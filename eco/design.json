{
  "top": "ddb_channel",
  "files": [
    "build/eco/src/rtl/ddb_sync.sv",
    "build/eco/src/rtl/ddb_clock_gate.sv",
    "build/eco/src/rtl/ddb_sram.sv",
    "build/eco/src/rtl/ddb_solve_adder.sv",
    "build/eco/src/rtl/ddb_solve_dot.sv",
    "build/eco/src/rtl/ddb_solve_multiply.sv",
    "build/eco/src/rtl/ddb_solve_normalize.sv",
    "build/eco/src/rtl/ddb_solve_threshold.sv",
    "build/eco/src/rtl/ddb_image_buffer.sv",
    "build/eco/src/rtl/ddb_reference.sv",
    "build/eco/src/rtl/ddb_lane.sv",
    "build/eco/src/rtl/ddb_solve_square.sv",
    "build/eco/src/rtl/ddb_solve.sv",
    "build/eco/src/rtl/ddb_records.sv",
    "build/eco/src/rtl/ddb_regs.sv",
    "build/eco/src/rtl/ddb_ahb_bridge.sv",
    "build/eco/src/rtl/ddb_thru.sv",
    "build/eco/src/rtl/ddb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddb_channel_tb",
    "files": [
      "build/eco/src/tb/ddb_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/src/tests/cases",
      "+test=shifts +cases=build/eco/src/tests/cases",
      "+test=frames +cases=build/eco/src/tests/cases",
      "+test=long_stall +cases=build/eco/src/tests/cases",
      "+test=formats +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=reset_compute +cases=build/eco/src/tests/cases",
      "+test=reset_fabric +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases",
      "+test=ahb +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ddb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/src/flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/ddb_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Between Fixed and Floating Point"
    ]
  }
}
