{
  "top": "mpi_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/test_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_control.sv",
    "rtl/line_store.sv",
    "rtl/window.sv",
    "rtl/edge_detector.sv",
    "rtl/resolved_store.sv",
    "rtl/unmix_solver.sv",
    "rtl/depth_unit.sv",
    "rtl/config_regs.sv",
    "rtl/apb_bridge.sv",
    "rtl/mpi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mpi_engine_tb",
    "files": ["tb/mpi_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_crossing",
      "+test=borders",
      "+test=short_frames",
      "+test=contract",
      "+test=settings",
      "+test=solver_corners",
      "+test=scenes",
      "+test=depth_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpi_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
