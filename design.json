{
  "top": "anafi_lar",
  "files": [
    "rtl/boxcar_filter.v",
    "rtl/capture.v",
    "rtl/clock_forward.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/config_regs.v",
    "rtl/filter_bank.v",
    "rtl/ingest.v",
    "rtl/mbist.v",
    "rtl/peak_detector.v",
    "rtl/range_tracker.v",
    "rtl/readout.v",
    "rtl/reset_sync.v",
    "rtl/ring_if.v",
    "rtl/sram_1024x32.v",
    "rtl/sram_512x64.v",
    "rtl/sync_2ff.v",
    "rtl/threshold_servo.v",
    "rtl/anafi_core.v",
    "rtl/anafi_lar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anafi_lar_tb",
    "files": [
      "tb/anafi_model.sv",
      "tb/anafi_lar_tb.sv"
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
      "+test=workload",
      "+test=power_virus",
      "+test=sunlit",
      "+test=tracker",
      "+test=shot_collisions",
      "+test=link",
      "+test=bist",
      "+test=bist_macros",
      "+test=resets",
      "+test=modes",
      "+test=ring",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/anafi_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/anafi_lar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BIST Circuit Design for Backplane Interconnect Test"
    ]
  }
}
