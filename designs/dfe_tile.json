{
  "top": "dfe_tile",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_tile_compressor.sv",
    "rtl/dfe_tile_recoder.sv",
    "rtl/dfe_tile_matrix.sv",
    "rtl/dfe_tile_sample.sv",
    "rtl/dfe_tile_slicer.sv",
    "rtl/dfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dfe_tile_tb",
    "files": [
      "tb/dfe_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=tile_all",
      "+test=tile_random +seed=1",
      "+test=tile_random +seed=2",
      "+test=tile_random +seed=3",
      "+test=tile_stray"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_tile/config.mk",
    "sdc": [
      "constraints/dfe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
