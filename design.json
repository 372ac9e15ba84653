{
  "top": "ddb_channel",
  "files": [
    "rtl/ddb_sync.sv",
    "rtl/ddb_clock_gate.sv",
    "rtl/ddb_sram.sv",
    "rtl/ddb_solve_adder.sv",
    "rtl/ddb_solve_dot.sv",
    "rtl/ddb_solve_multiply.sv",
    "rtl/ddb_solve_normalize.sv",
    "rtl/ddb_solve_threshold.sv",
    "rtl/ddb_image_buffer.sv",
    "rtl/ddb_reference.sv",
    "rtl/ddb_lane.sv",
    "rtl/ddb_solve_square.sv",
    "rtl/ddb_solve.sv",
    "rtl/ddb_records.sv",
    "rtl/ddb_regs.sv",
    "rtl/ddb_ahb_bridge.sv",
    "rtl/ddb_thru.sv",
    "rtl/ddb_channel.sv"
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
      "tb/ddb_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=shifts",
      "+test=frames",
      "+test=long_stall",
      "+test=formats",
      "+test=config",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ddb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddb_channel.func.sdc"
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
