{
  "top": "jaipur_rx",
  "files": [
    "rtl/booth_dot_product.sv",
    "rtl/cell_search.sv",
    "rtl/cell_search_lane.sv",
    "rtl/cell_search_magnitude.sv",
    "rtl/cell_search_product.sv",
    "rtl/cfg_regs.sv",
    "rtl/chan_est.sv",
    "rtl/channel_estimate.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/deinterleaver.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_product.sv",
    "rtl/equalizer_square.sv",
    "rtl/fft512.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_ctrl.sv",
    "rtl/lag_correlator.sv",
    "rtl/pilot_prbs.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_decimator.sv",
    "rtl/rx_sample_fifo.sv",
    "rtl/sample_buffer.sv",
    "rtl/soft_code.sv",
    "rtl/soft_combine.sv",
    "rtl/soft_fifo.sv",
    "rtl/soft_level.sv",
    "rtl/soft_scale.sv",
    "rtl/split_accumulator.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_out.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_derotator.sv",
    "rtl/sync_detect.sv",
    "rtl/sync_timing.sv",
    "rtl/tone_rotate.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/jaipur_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.6667,
      "target_ns": 26.6667
    },
    {
      "port": "rx_fclk",
      "period_ns": 22.3214,
      "target_ns": 22.3214
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jaipur_rx_tb",
    "files": [
      "tb/jaipur_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=low_snr",
      "+test=qam16_row",
      "+test=qpsk_row",
      "+test=dlmap_row_deadline",
      "+test=dlmap_row_late",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_rx",
      "+test=axi_collide",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Realization of AeroMACS demodulator functions"
    ]
  }
}