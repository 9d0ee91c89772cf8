{
  "top": "dfe_top",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_ram_2p_128x64.sv",
    "rtl/dfe_ram_1p_256x128.sv",
    "rtl/dfe_ram_1p_64x28.sv",
    "rtl/dfe_tile_compressor.sv",
    "rtl/dfe_tile_recoder.sv",
    "rtl/dfe_tile_matrix.sv",
    "rtl/dfe_tile_sample.sv",
    "rtl/dfe_tile_slicer.sv",
    "rtl/dfe_tile.sv",
    "rtl/dfe_input_buffer.sv",
    "rtl/dfe_feeder.sv",
    "rtl/dfe_reorder.sv",
    "rtl/dfe_adapt_capture.sv",
    "rtl/dfe_adapt_gradient.sv",
    "rtl/dfe_adapt_history.sv",
    "rtl/dfe_adapt.sv",
    "rtl/dfe_ctrl_port.sv",
    "rtl/dfe_ctrl.sv",
    "rtl/dfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=enable_gaps",
      "+test=late,frame0",
      "+test=dr2",
      "+test=overflow",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lengths +seed=3 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=regs,low_water +seed=2",
      "+test=saturate",
      "+test=history +seed=3",
      "+test=reset_wait,reset_held,reset_replay,reset_phase +seed=4 +verilator+rand+reset+2 +verilator+seed+41"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "dfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_top/config.mk",
    "sdc": [
      "constraints/dfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
