{
  "top": "vicuna_sma",
  "files": [
    "build/eco1/src/rtl/sma_clock_gate.sv",
    "build/eco1/src/rtl/sma_sync.sv",
    "build/eco1/src/rtl/sma_reset_sync.sv",
    "build/eco1/src/rtl/sma_hann_rom.sv",
    "build/eco1/src/rtl/sma_twiddle_rom.sv",
    "build/eco1/src/rtl/sma_sample_ram.sv",
    "build/eco1/src/rtl/sma_accum_ram.sv",
    "build/eco1/src/rtl/sma_capture.sv",
    "build/eco1/src/rtl/sma_fft.sv",
    "build/eco1/src/rtl/sma_lane.sv",
    "build/eco1/src/rtl/sma_accumulate.sv",
    "build/eco1/src/rtl/sma_fp16.sv",
    "build/eco1/src/rtl/sma_band_average.sv",
    "build/eco1/src/rtl/sma_svd_vectoring.sv",
    "build/eco1/src/rtl/sma_svd_rotation.sv",
    "build/eco1/src/rtl/sma_svd_root.sv",
    "build/eco1/src/rtl/sma_svd.sv",
    "build/eco1/src/rtl/sma_formatter.sv",
    "build/eco1/src/rtl/sma_apb_regs.sv",
    "build/eco1/src/rtl/sma_sequencer.sv",
    "build/eco1/src/rtl/vicuna_sma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vicuna_sma_tb",
    "files": [
      "build/eco1/src/tb/vicuna_sma_tb.sv"
    ],
    "inc": [
      "build/eco1/src",
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases/bench",
      "tests/cases/eco1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reconfigure",
      "+test=edge_bins +seed=7",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=control",
      "+test=full_scale",
      "+test=idle",
      "+test=quarter_rate",
      "+test=workload +average=16",
      "+test=quarter_rate +average=16",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sma_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vicuna_sma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LPP VHDL library: FFT and spectral matrix changes"
    ]
  }
}
