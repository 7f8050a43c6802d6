{
  "top": "barbtail_dpa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/ram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_128x64.sv",
    "rtl/analysis_front.sv",
    "rtl/analysis_sched.sv",
    "rtl/cmd_decoder.sv",
    "rtl/comb_select.sv",
    "rtl/config_register.sv",
    "rtl/config_regs.sv",
    "rtl/cordic_vector.sv",
    "rtl/crc32_step.sv",
    "rtl/cross_spectrum.sv",
    "rtl/dsp_adder.sv",
    "rtl/dsp_booth_encode.sv",
    "rtl/dsp_booth_rows.sv",
    "rtl/dsp_compressor.sv",
    "rtl/dsp_saturate.sv",
    "rtl/ecpri_parser.sv",
    "rtl/event_counter.sv",
    "rtl/fcs_check.sv",
    "rtl/ifft256.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_delay_flops.sv",
    "rtl/ifft_delay_macro.sv",
    "rtl/ifft_frame_counter.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_twiddle_rom.sv",
    "rtl/iq_normalize.sv",
    "rtl/lane_drain.sv",
    "rtl/lane_path.sv",
    "rtl/lane_rx.sv",
    "rtl/magnitude_compress.sv",
    "rtl/mantissa_unpack.sv",
    "rtl/peak_search.sv",
    "rtl/phase_tracker.sv",
    "rtl/read_select.sv",
    "rtl/ref_store.sv",
    "rtl/result_tx.sv",
    "rtl/section_unpack.sv",
    "rtl/sequential_divider.sv",
    "rtl/spill_bank.sv",
    "rtl/stream_buffer.sv",
    "rtl/stream_router.sv",
    "rtl/trace_pipe.sv",
    "rtl/word_queue.sv",
    "rtl/barbtail_dpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "trace_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barbtail_dpa_tb",
    "files": [
      "tb/barbtail_dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_lane",
      "+test=reset_core,reset_trace,reset_ports,short_frames,frame_ends_in_tag",
      "+test=skew",
      "+test=lane_stop",
      "+test=restart,disable_in_slot,reenable_in_slot,late_before_timeout",
      "+test=bad_fcs,errored_first_record",
      "+test=commands",
      "+test=buffer_full",
      "+test=scan_clock",
      "+test=review_gap,review_half_bin,review_bad_reference,review_lane_reset_live,review_result_stall",
      "+test=review_skew,review_timeout_start,review_complete_write,spill_full_bank"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/barbtail_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
