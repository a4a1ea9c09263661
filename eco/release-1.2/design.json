{
  "top": "anafi_lar",
  "files": [
    "build/eco/src/rtl/boxcar_filter.v",
    "build/eco/src/rtl/capture.v",
    "build/eco/src/rtl/clock_forward.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/config_regs.v",
    "build/eco/src/rtl/filter_bank.v",
    "build/eco/src/rtl/ingest.v",
    "build/eco/src/rtl/mbist.v",
    "build/eco/src/rtl/peak_detector.v",
    "build/eco/src/rtl/range_tracker.v",
    "build/eco/src/rtl/readout.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/ring_if.v",
    "build/eco/src/rtl/sram_1024x32.v",
    "build/eco/src/rtl/sram_512x64.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/threshold_servo.v",
    "build/eco/src/rtl/anafi_core.v",
    "build/eco/src/rtl/anafi_lar.v"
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
      "build/eco/src/tb/anafi_model.sv",
      "build/eco/src/tb/anafi_lar_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/tb/anafi_model.sv",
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
