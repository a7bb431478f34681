{
  "top": "vicuna_sma",
  "files": [
    "rtl/sma_clock_gate.sv",
    "rtl/sma_sync.sv",
    "rtl/sma_reset_sync.sv",
    "rtl/sma_hann_rom.sv",
    "rtl/sma_twiddle_rom.sv",
    "rtl/sma_sample_ram.sv",
    "rtl/sma_accum_ram.sv",
    "rtl/sma_capture.sv",
    "rtl/sma_fft.sv",
    "rtl/sma_lane.sv",
    "rtl/sma_accumulate.sv",
    "rtl/sma_fp16.sv",
    "rtl/sma_band_average.sv",
    "rtl/sma_svd_vectoring.sv",
    "rtl/sma_svd_rotation.sv",
    "rtl/sma_svd_root.sv",
    "rtl/sma_svd.sv",
    "rtl/sma_formatter.sv",
    "rtl/sma_apb_regs.sv",
    "rtl/sma_sequencer.sv",
    "rtl/vicuna_sma.sv"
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
      "tb/vicuna_sma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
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
      "+test=quarter_rate +average=16"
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