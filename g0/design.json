{
  "top": "psync",
  "files": [
    "build/psync_g0/src/rtl/psync_sram_1024x64.sv",
    "build/psync_g0/src/rtl/psync_sram_512x32.sv",
    "build/psync_g0/src/rtl/psync_clock_gate.sv",
    "build/psync_g0/src/rtl/psync_sync2.sv",
    "build/psync_g0/src/rtl/psync_reset_sync.sv",
    "build/psync_g0/src/rtl/psync_fft_rx.sv",
    "build/psync_g0/src/rtl/psync_diff.sv",
    "build/psync_g0/src/rtl/psync_store.sv",
    "build/psync_g0/src/rtl/psync_bank.sv",
    "build/psync_g0/src/rtl/psync_rdmux.sv",
    "build/psync_g0/src/rtl/psync_bcast.sv",
    "build/psync_g0/src/rtl/psync_pattern.sv",
    "build/psync_g0/src/rtl/psync_lane.sv",
    "build/psync_g0/src/rtl/psync_peak.sv",
    "build/psync_g0/src/rtl/psync_phase.sv",
    "build/psync_g0/src/rtl/psync_loop.sv",
    "build/psync_g0/src/rtl/psync_cdc.sv",
    "build/psync_g0/src/rtl/psync_cfg.sv",
    "build/psync_g0/src/rtl/psync.sv"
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
      "build/psync_g0/src/tb/psync_tb_pkg.sv",
      "build/psync_g0/src/tb/psync_tb.sv"
    ],
    "inc": [
      "build/psync_g0/src/tb"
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
      "+test=loop_limits",
      "+test=b0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psync_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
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
