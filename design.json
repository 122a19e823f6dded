{
  "top": "alofi_tie",
  "files": [
    "rtl/alofi_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/rec_ingress.sv",
    "rtl/replay.sv",
    "rtl/interval.sv",
    "rtl/pattern.sv",
    "rtl/clock_model.sv",
    "rtl/lsq_accum.sv",
    "rtl/stats.sv",
    "rtl/res_egress.sv",
    "rtl/cdc_send.sv",
    "rtl/cdc_answer.sv",
    "rtl/ring_node.sv",
    "rtl/clk_ctrl.sv",
    "rtl/alofi_tie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "alofi_tie_tb",
    "files": [
      "tb/alofi_tb_pkg.sv",
      "tb/ring_master.sv",
      "tb/record_source.sv",
      "tb/result_checker.sv",
      "tb/intake_monitor.sv",
      "tb/alofi_tie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reference",
      "+test=pll_offset",
      "+test=histogram",
      "+test=backpressure",
      "+test=drop",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=saturation",
      "+test=commands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alofi_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_kcycle_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
