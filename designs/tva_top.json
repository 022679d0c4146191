{
  "top": "tva_top",
  "files": [
    "rtl/tva_pkg.sv",
    "rtl/tva_math_pkg.sv",
    "rtl/tva_tables_pkg.sv",
    "rtl/tva_prefix_add.sv",
    "rtl/tva_add4.sv",
    "rtl/tva_core_ffs.sv",
    "rtl/tva_core_fifo.sv",
    "rtl/tva_lse.sv",
    "rtl/tva_core_merge.sv",
    "rtl/tva_core_lzc.sv",
    "rtl/tva_core_round.sv",
    "rtl/tva_core_sum.sv",
    "rtl/tva_core_write_queue.sv",
    "rtl/tva_prob.sv",
    "rtl/tva_sram_256x32.sv",
    "rtl/tva_center_core.sv",
    "rtl/tva_io_egress.sv",
    "rtl/tva_io_heads.sv",
    "rtl/tva_io_ingress.sv",
    "rtl/tva_io_prefix.sv",
    "rtl/tva_io_status.sv",
    "rtl/tva_center_io.sv",
    "rtl/tva_center.sv",
    "rtl/tva_cfg.sv",
    "rtl/tva_sram_64x256.sv",
    "rtl/tva_hub.sv",
    "rtl/tva_rst_sync.sv",
    "rtl/tva_skid.sv",
    "rtl/tva_icg.sv",
    "rtl/tva_tile_align.sv",
    "rtl/tva_merge_dim.sv",
    "rtl/tva_tile_merge.sv",
    "rtl/tva_tile_product.sv",
    "rtl/tva_tile.sv",
    "rtl/tva_rf_64x64.sv",
    "rtl/tva_sram_64x28.sv",
    "rtl/tva_tree.sv",
    "rtl/tva_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tva_top_tb",
    "files": [
      "tb/tva_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=malformed",
      "+test=order",
      "+test=config",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_cross",
      "+test=reset_groups",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tva_arith.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "tva_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tva_top/setup.tcl",
    "sdc": [
      "constraints/tva_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tree",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
