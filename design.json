{
  "top": "macoma_rast",
  "files": [
    "rtl/macoma_rast.v",
    "rtl/macoma_setup.v",
    "rtl/macoma_reciprocal.v",
    "rtl/macoma_coef_buffer.v",
    "rtl/macoma_walker.v",
    "rtl/macoma_lane.v",
    "rtl/macoma_hiz_control.v",
    "rtl/macoma_update_queue.v",
    "rtl/macoma_hiz_bank.v",
    "rtl/macoma_sram.v",
    "rtl/macoma_tile_output.v",
    "rtl/macoma_apb_bridge.v",
    "rtl/macoma_registers.v",
    "rtl/macoma_clock_gate.v",
    "rtl/macoma_sync.v",
    "rtl/macoma_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "macoma_rast_tb",
    "files": ["tb/macoma_model.sv", "tb/macoma_rast_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=visibility",
      "+test=updates",
      "+test=depth",
      "+test=edges",
      "+test=apb",
      "+test=resets",
      "+test=reset_triangle",
      "+test=stalls",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/macoma_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/macoma_rast.func.sdc", "constraints/macoma_rast.shift.sdc"]
  },
  "goal": {"figure": "bench_quads_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
