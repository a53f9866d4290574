{
  "top": "petrolia_dfs",
  "files": [
    "rtl/dfs_sync.sv",
    "rtl/dfs_reset_sync.sv",
    "rtl/dfs_clock_gate.sv",
    "rtl/dfs_sram_256x32.sv",
    "rtl/dfs_sram_512x32.sv",
    "rtl/dfs_divider.sv",
    "rtl/dfs_event_counter.sv",
    "rtl/dfs_mean.sv",
    "rtl/dfs_setting.sv",
    "rtl/dfs_weighted_mean.sv",
    "rtl/dfs_lag_product.sv",
    "rtl/dfs_cordic.sv",
    "rtl/dfs_frequency.sv",
    "rtl/dfs_fit.sv",
    "rtl/dfs_reciprocal.sv",
    "rtl/dfs_framer.sv",
    "rtl/dfs_lane.sv",
    "rtl/dfs_record_writer.sv",
    "rtl/dfs_grouper.sv",
    "rtl/dfs_scorer.sv",
    "rtl/dfs_regs.sv",
    "rtl/dfs_reg_port.sv",
    "rtl/petrolia_dfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfs",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dfs_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "petrolia_dfs_tb",
    "files": [
      "tb/petrolia_dfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_pulses",
      "+test=fit_drift",
      "+test=gaps",
      "+test=lag_change",
      "+test=mean_slope",
      "+test=screen",
      "+test=continuation +watchdog_ns=8000000",
      "+test=window +watchdog_ns=25000000",
      "+test=dfs_reset",
      "+test=reg_reset",
      "+test=reset_sweep +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}