{
  "top": "otisco_cag",
  "files": [
    "rtl/cag_pkg.sv",
    "rtl/cag_sync.sv",
    "rtl/cag_reset_sync.sv",
    "rtl/cag_clock_gate.sv",
    "rtl/cag_clock_mux.sv",
    "rtl/cag_sram_512x32.sv",
    "rtl/cag_sram_256x32.sv",
    "rtl/cag_mask_ring.sv",
    "rtl/cag_raster.sv",
    "rtl/cag_gate.sv",
    "rtl/cag_union_table.sv",
    "rtl/cag_feature.sv",
    "rtl/cag_labeler.sv",
    "rtl/cag_record_fifo.sv",
    "rtl/cag_commit_dest.sv",
    "rtl/cag_event_counters.sv",
    "rtl/cag_regs.sv",
    "rtl/otisco_cag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "ras_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "shift_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ras_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cag_tb",
    "files": ["tb/cag_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 70,
    "plusargs": [
      "+test=workload",
      "+test=reset_pix",
      "+test=reset_ras",
      "+test=reset_apb",
      "+test=records_drop",
      "+test=labels",
      "+test=mask",
      "+test=underrun",
      "+test=config",
      "+test=rect_errors",
      "+test=registers",
      "+test=tall_swath"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cag_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
