{
  "top": "tcam_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "defines": [
    "TCAM_B1"
  ],
  "clocks": [
    {
      "port": "pipe_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "pipe_rst_n",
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
    "top": "tcam_tb",
    "files": [
      "model/tcam_model.sv",
      "tb/tcam_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TCAM_B1"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=clear",
      "+test=ring",
      "+test=rebuild",
      "+test=write_rate",
      "+test=pipe_reset",
      "+test=test_mode",
      "+test=ring_reset",
      "+test=tables",
      "+test=reset_crossing",
      "+test=enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcam_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "tcam_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcam_top/settings.tcl",
    "sdc": [
      "constraints/tcam_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_mcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
