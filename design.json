{
  "top": "psync",
  "files": [
    "rtl/psync_sram_512x64.sv",
    "rtl/psync_sram_512x32.sv",
    "rtl/psync_clock_gate.sv",
    "rtl/psync_sync2.sv",
    "rtl/psync_reset_sync.sv",
    "rtl/psync_fft_rx.sv",
    "rtl/psync_diff.sv",
    "rtl/psync_store.sv",
    "rtl/psync_bank.sv",
    "rtl/psync_rdmux.sv",
    "rtl/psync_bcast.sv",
    "rtl/psync_pattern.sv",
    "rtl/psync_lane.sv",
    "rtl/psync_peak.sv",
    "rtl/psync_phase.sv",
    "rtl/psync_loop.sv",
    "rtl/psync_cdc.sv",
    "rtl/psync_cfg.sv",
    "rtl/psync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe",
      "period_ns": 18.084,
      "target_ns": 18.084
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psync_tb",
    "files": [
      "tb/psync_tb_pkg.sv",
      "tb/psync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=structure_b",
      "+test=mixed",
      "+test=config",
      "+test=frames",
      "+test=resets",
      "+test=reset_transfer",
      "+test=lanes",
      "+test=shifts",
      "+test=loop_limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/psync.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles_six_passes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
