{
  "top": "rngcorr",
  "files": [
    "rtl/rngcorr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_shared.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sample_2p.sv",
    "rtl/sram_code_1p.sv",
    "rtl/sram_acc_1p.sv",
    "rtl/smp_capture.sv",
    "rtl/replay_reader.sv",
    "rtl/code_generator.sv",
    "rtl/code_feeder.sv",
    "rtl/corr_slice.sv",
    "rtl/dump_rmw.sv",
    "rtl/peak_search.sv",
    "rtl/search_ctrl.sv",
    "rtl/track_loop.sv",
    "rtl/range_out.sv",
    "rtl/ahb_regs.sv",
    "rtl/rngcorr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_smp",
      "period_ns": 83.333,
      "target_ns": 83.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rngcorr_tb",
    "files": [
      "tb/rngcorr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cases",
      "+test=acquire_busy +case=acquire +seed=2",
      "+test=track +case=track",
      "+test=stalls +case=track +seed=3",
      "+test=dwell_mid_block +case=dwell_mid_block",
      "+test=registers",
      "+test=commands +seed=4",
      "+test=reset_alone +seed=5",
      "+test=reset_cycles +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bus_error +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rngcorr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rngcorr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phases_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
