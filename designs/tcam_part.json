{
  "top": "tcam_part",
  "files": [
    "rtl/tcam_part*.v",
    "rtl/tcam_ram_64x256.v",
    "rtl/tcam_clock_gate.v",
    "rtl/tcam_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pipe_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    }
  ],
  "reset": {
    "port": "pipe_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcam_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/tcam_top.v",
      "rtl/tcam_key_*.v",
      "rtl/tcam_merge.v",
      "rtl/tcam_action.v",
      "rtl/tcam_result.v",
      "rtl/tcam_hdr_bus.v",
      "rtl/tcam_ram_256x64.v",
      "rtl/tcam_write*.v",
      "rtl/tcam_ring_node.v",
      "rtl/tcam_reset_sync.v",
      "model/tcam_model.sv",
      "tb/tcam_tb.sv"
    ],
    "inc": [],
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
      "+test=reset_crossing +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcam_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcam_part/settings.tcl",
    "sdc": [
      "constraints/tcam_part.func.sdc"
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
