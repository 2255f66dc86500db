{
  "top": "renderer",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/bank_ram.sv",
    "rtl/brick_tags.sv",
    "rtl/brick_cache.sv",
    "rtl/trilinear_interpolator.sv",
    "rtl/threshold_detector.sv",
    "rtl/gradient_unit.sv",
    "rtl/ray_marcher.sv",
    "rtl/ray_engine.sv",
    "rtl/renderer_pkg.sv",
    "rtl/staging_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/command_decoder.sv",
    "rtl/ray_setup.sv",
    "rtl/ray_dispatch.sv",
    "rtl/fill_staging.sv",
    "rtl/brick_fetch.sv",
    "rtl/miss_report.sv",
    "rtl/hit_gather.sv",
    "rtl/rsqrt_table.sv",
    "rtl/shading_unit.sv",
    "rtl/pixel_packer.sv",
    "rtl/renderer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "renderer_tb",
    "files": [
      "tb/renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,straddle_hits",
      "+test=streaming",
      "+test=geometry",
      "+test=frames,late_report",
      "+test=lights",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_mem +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_core,miss_reset +seed=6",
      "+test=residency +seed=7",
      "+test=header_wait +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/renderer_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ray_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/renderer.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
