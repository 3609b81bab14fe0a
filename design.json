{
  "top": "heze_demod",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/apb_regs.sv",
    "rtl/bbf_passthrough.sv",
    "rtl/carrier_recovery.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/config_shadow.sv",
    "rtl/cr_cordic.sv",
    "rtl/cr_divider.sv",
    "rtl/cr_estimator.sv",
    "rtl/cr_reader.sv",
    "rtl/cr_record_fifo.sv",
    "rtl/cr_rotator.sv",
    "rtl/cr_sine.sv",
    "rtl/cr_write.sv",
    "rtl/decoder_link.sv",
    "rtl/eq_constellation.sv",
    "rtl/eq_phase.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_tap.sv",
    "rtl/equalizer.sv",
    "rtl/frame_sync.sv",
    "rtl/fs_cordic.sv",
    "rtl/fs_correlator.sv",
    "rtl/fs_frame_length.sv",
    "rtl/heze_demod.sv",
    "rtl/ob_pack.sv",
    "rtl/ob_queue.sv",
    "rtl/ob_start_fifo.sv",
    "rtl/output_buffer.sv",
    "rtl/pl_descrambler.sv",
    "rtl/plheader_pattern.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_recovery.sv",
    "rtl/tr_farrow.sv",
    "rtl/tr_gardner.sv",
    "rtl/tr_loop_filter.sv",
    "rtl/tr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk",
      "period_ns": 10.526,
      "target_ns": 10.526
    },
    {
      "port": "dec_clk",
      "period_ns": 9.091,
      "target_ns": 9.091
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heze_demod_tb",
    "files": [
      "tb/heze_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload_110 +seed=1 +period_ns=9.091",
      "+test=frames_short +seed=1",
      "+test=frames_psk +seed=1",
      "+test=frames_apsk +seed=1",
      "+test=offsets +seed=1",
      "+test=stall +seed=2",
      "+test=resets +seed=1",
      "+test=min_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=presetn +seed=1",
      "+test=stops +seed=1",
      "+test=stop_cancel +seed=1",
      "+test=carrier_step +seed=1",
      "+test=carrier_false_header +seed=1",
      "+test=carrier_switch +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func_110.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
