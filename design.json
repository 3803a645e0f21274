{
  "top": "acq_engine",
  "files": [
    "rtl/acq_filter_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_main_reset.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_handshake.sv",
    "rtl/acq_sram_1p_512x64.sv",
    "rtl/acq_sram_1p_512x32.sv",
    "rtl/acq_sram_2p_512x32.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_resampler_adder.sv",
    "rtl/acq_resampler.sv",
    "rtl/acq_fft_address.sv",
    "rtl/acq_fft_butterfly.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_aligner.sv",
    "rtl/acq_detector_log2.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_cm_input.sv",
    "rtl/acq_cm_decode.sv",
    "rtl/acq_cm_output.sv",
    "rtl/acq_cm_port.sv",
    "rtl/acq_ring_node.sv",
    "rtl/acq_ring_main.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "fe_clk",
      "period_ns": 244.379,
      "target_ns": 244.379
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
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_fe",
      "+test=reset_ring",
      "+test=reset_load",
      "+test=backpressure",
      "+test=fullscale",
      "+test=ring_busy",
      "+test=commands",
      "+test=weak",
      "+test=test_mode",
      "+test=reset_search"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/acq_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Logarithmic Arithmetic Unit Design for Mobile 3D Graphics System, Section 3.2"
    ]
  }
}
