{
  "top": "msp_top",
  "files": [
    "rtl/msp_sync.sv",
    "rtl/msp_reset_sync.sv",
    "rtl/msp_clock_gate.sv",
    "rtl/msp_sram_256x128.sv",
    "rtl/msp_sram_256x64.sv",
    "rtl/msp_intake.sv",
    "rtl/msp_store_port.sv",
    "rtl/msp_feedback_port.sv",
    "rtl/msp_apb_regs.sv",
    "rtl/msp_engine_rotator.sv",
    "rtl/msp_engine_mac.sv",
    "rtl/msp_engine_context.sv",
    "rtl/msp_engine_scalar.sv",
    "rtl/msp_engine_microcode.sv",
    "rtl/msp_engine_selector.sv",
    "rtl/msp_engine.sv",
    "rtl/msp_equalizer_booth.sv",
    "rtl/msp_equalizer_lane.sv",
    "rtl/msp_equalizer.sv",
    "rtl/msp_detector.sv",
    "rtl/msp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msp_tb",
    "files": [
      "tb/msp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=r1_selection",
      "+test=r2_apb_reset",
      "+test=r3_degenerate",
      "+test=r4_first_cycle",
      "+test=r5_feedback_reset",
      "+test=r7_alternating",
      "+test=r11_backpressure",
      "+test=r12_mixed_set"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/msp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
