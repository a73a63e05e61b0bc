rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/axi_regs.sv
rtl/coef_store.sv
rtl/core_config.sv
rtl/eq_lane.sv
rtl/eq_lane_conj.sv
rtl/eq_lane_metric.sv
rtl/eq_lane_min.sv
rtl/eq_lane_scale.sv
rtl/llr_output.sv
rtl/pilot_estimator.sv
rtl/pilot_estimator_power.sv
rtl/pilot_store.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/slot_framer.sv
rtl/snr_reporter.sv
rtl/symbol_buffer.sv
rtl/wiener_interp.sv
rtl/wiener_interp_anchor.sv
rtl/wiener_interp_drain.sv
rtl/wiener_interp_loader.sv
rtl/wiener_interp_queue.sv
rtl/wiener_interp_window.sv
rtl/touba_demod.sv
