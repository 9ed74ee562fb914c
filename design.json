{
  "top": "bokaro_ina",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/booth.sv",
    "rtl/remodulator.sv",
    "rtl/tracker_compressor.sv",
    "rtl/tracker.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft64.sv",
    "rtl/levinson_divider.sv",
    "rtl/floor_divider.sv",
    "rtl/levinson.sv",
    "rtl/welch_window.sv",
    "rtl/welch_square.sv",
    "rtl/welch.sv",
    "rtl/fold.sv",
    "rtl/spectrum_engine.sv",
    "rtl/loader.sv",
    "rtl/impulse_detector.sv",
    "rtl/pipeline_control.sv",
    "rtl/stall_control.sv",
    "rtl/record.sv",
    "rtl/registers.sv",
    "rtl/bokaro_ina.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bokaro_ina_tb",
    "files": [
      "tb/bokaro_ina_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=short_between",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +hold=6000",
      "+test=stalls +seed=3 +case=mixed",
      "+test=framing",
      "+test=lengths",
      "+test=readback",
      "+test=resets_traffic",
      "+test=resets_phase",
      "+test=floor_fold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bokaro_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
