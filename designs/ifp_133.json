{
  "top": "ifp",
  "files": [
    "rtl/ifp.sv",
    "rtl/ifp_ahb_regs.sv",
    "rtl/ifp_async_fifo.sv",
    "rtl/ifp_clock_buffer.sv",
    "rtl/ifp_clock_divider.sv",
    "rtl/ifp_clock_gate.sv",
    "rtl/ifp_clock_latch_gate.sv",
    "rtl/ifp_clock_mux.sv",
    "rtl/ifp_clock_or.sv",
    "rtl/ifp_clock_unit.sv",
    "rtl/ifp_core_gating.sv",
    "rtl/ifp_core_sync.sv",
    "rtl/ifp_fft.sv",
    "rtl/ifp_fft_butterfly.sv",
    "rtl/ifp_ingest.sv",
    "rtl/ifp_nonlin.sv",
    "rtl/ifp_resampler.sv",
    "rtl/ifp_resampler_coeffs.sv",
    "rtl/ifp_reset_ctrl.sv",
    "rtl/ifp_reset_sync.sv",
    "rtl/ifp_shared_port.sv",
    "rtl/ifp_spectral.sv",
    "rtl/ifp_sram_1p_256x32.sv",
    "rtl/ifp_sram_1p_512x64.sv",
    "rtl/ifp_sram_2p_256x32.sv",
    "rtl/ifp_sram_2p_512x32.sv",
    "rtl/ifp_sram_read_register.sv",
    "rtl/ifp_stream_in.sv",
    "rtl/ifp_stream_out.sv",
    "rtl/ifp_sync.sv",
    "rtl/ifp_tile_sets.sv",
    "rtl/ifp_twiddle_bridge.sv"
  ],
  "inc": [],
  "defines": {
    "IFP_METAL_REVISION": "0"
  },
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_ref_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifp_tb",
    "files": [
      "tb/ifp_tb_protocol.sv",
      "tb/ifp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_ref",
      "+test=reset_fab",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=regs",
      "+test=backpressure",
      "+test=malformed",
      "+test=rate_reset",
      "+test=grids",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ifp_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_interferogram",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
