{
  "top": "tva_tile",
  "files": [
    "rtl/tva_pkg.sv",
    "rtl/tva_tables_pkg.sv",
    "rtl/tva_icg.sv",
    "rtl/tva_tile_align.sv",
    "rtl/tva_merge_dim.sv",
    "rtl/tva_tile_merge.sv",
    "rtl/tva_tile_product.sv",
    "rtl/tva_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tva_tile_tb",
    "files": [
      "tb/tva_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=ops",
      "+test=stall",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tva_arith.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tva_tile/setup.tcl",
    "sdc": [
      "constraints/tva_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
