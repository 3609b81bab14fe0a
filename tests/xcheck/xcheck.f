tests/xcheck/xcheck_tb.sv
tb/models/sram_macro_model.sv
tb/models/clock_gate_cell_model.sv
rtl/adc_capture.sv
rtl/apb_regs.sv
rtl/bbf_passthrough.sv
rtl/carrier_recovery.sv
rtl/cdc_fifo.sv
rtl/clock_control.sv
rtl/clock_gate.sv
rtl/config_shadow.sv
rtl/cr_cordic.sv
rtl/cr_divider.sv
rtl/cr_estimator.sv
rtl/cr_reader.sv
rtl/cr_record_fifo.sv
rtl/cr_rotator.sv
rtl/cr_sine.sv
rtl/cr_write.sv
rtl/decoder_link.sv
rtl/eq_constellation.sv
rtl/eq_phase.sv
rtl/eq_slicer.sv
rtl/eq_tap.sv
rtl/equalizer.sv
rtl/frame_sync.sv
rtl/fs_cordic.sv
rtl/fs_correlator.sv
rtl/fs_frame_length.sv
rtl/heze_demod.sv
rtl/ob_pack.sv
rtl/ob_queue.sv
rtl/ob_start_fifo.sv
rtl/output_buffer.sv
rtl/pl_descrambler.sv
rtl/plheader_pattern.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/status_snapshot.sv
rtl/sync_2ff.sv
rtl/timing_recovery.sv
rtl/tr_farrow.sv
rtl/tr_gardner.sv
rtl/tr_loop_filter.sv
rtl/tr_window.sv
