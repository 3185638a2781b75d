{
  "top": "bullfinch",
  "files": [
    "rtl/bullfinch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/command_front_end.sv",
    "rtl/bank_channel.sv",
    "rtl/control_point_store.sv",
    "rtl/weight_table.sv",
    "rtl/row_stage.sv",
    "rtl/fp32_convert.sv",
    "rtl/lane.sv",
    "rtl/vertex_output.sv",
    "rtl/bullfinch.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.703, "target_ns": 0.703}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bullfinch_tb",
    "files": ["tb/bullfinch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=patterns +case=workload,leading",
      "+test=stalls +case=random,reloads",
      "+test=late_ready +case=workload",
      "+test=hazards",
      "+test=edges +case=edges,leading",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=gaps +case=workload +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bullfinch_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_vertices_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
