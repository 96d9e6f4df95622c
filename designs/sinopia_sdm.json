{
  "top": "sinopia_sdm",
  "files": [
    "rtl/common/sdm_pkg.sv",
    "rtl/common/sdm_clock_gate.sv",
    "rtl/common/sdm_sram_64x64.sv",
    "rtl/tile/sdm_tile.sv",
    "rtl/tile/sdm_tile_bit_min.sv",
    "rtl/tile/sdm_tile_distance.sv",
    "rtl/tile/sdm_tile_error_delay.sv",
    "rtl/tile/sdm_tile_error_terms.sv",
    "rtl/tile/sdm_tile_gain.sv",
    "rtl/tile/sdm_tile_input.sv",
    "rtl/tile/sdm_tile_llr.sv",
    "rtl/tile/sdm_tile_load_chain.sv",
    "rtl/tile/sdm_tile_metric.sv",
    "rtl/tile/sdm_tile_partial_sum.sv",
    "rtl/tile/sdm_tile_slicer.sv",
    "rtl/tile/sdm_tile_table.sv",
    "rtl/ctrl/sdm_ctrl.sv",
    "rtl/ctrl/sdm_ctrl_accumulator.sv",
    "rtl/ctrl/sdm_ctrl_config.sv",
    "rtl/ctrl/sdm_ctrl_divider.sv",
    "rtl/ctrl/sdm_ctrl_estimator.sv",
    "rtl/ctrl/sdm_ctrl_loader.sv",
    "rtl/ctrl/sdm_ctrl_multiplier.sv",
    "rtl/ctrl/sdm_ctrl_sequencer.sv",
    "rtl/sinopia_sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sinopia_sdm_tb",
    "files": [
      "tb/sinopia_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset",
      "+test=sof",
      "+test=weights",
      "+test=zero",
      "+test=gain",
      "+test=apply"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdm.py",
  "macros": [
    "fakeregfile_64x64",
    "sdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/sinopia_sdm.func.sdc",
      "constraints/sinopia_sdm.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
