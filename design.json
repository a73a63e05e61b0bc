{
 "top": "touba_demod",
 "files": [
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_256x32.sv",
  "rtl/axi_regs.sv",
  "rtl/coef_store.sv",
  "rtl/core_config.sv",
  "rtl/eq_lane.sv",
  "rtl/eq_lane_conj.sv",
  "rtl/eq_lane_metric.sv",
  "rtl/eq_lane_min.sv",
  "rtl/eq_lane_scale.sv",
  "rtl/llr_output.sv",
  "rtl/pilot_estimator.sv",
  "rtl/pilot_estimator_power.sv",
  "rtl/pilot_store.sv",
  "rtl/rx_capture.sv",
  "rtl/rx_fifo.sv",
  "rtl/slot_framer.sv",
  "rtl/snr_reporter.sv",
  "rtl/symbol_buffer.sv",
  "rtl/wiener_interp.sv",
  "rtl/wiener_interp_anchor.sv",
  "rtl/wiener_interp_drain.sv",
  "rtl/wiener_interp_loader.sv",
  "rtl/wiener_interp_queue.sv",
  "rtl/wiener_interp_window.sv",
  "rtl/touba_demod.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.615,
   "target_ns": 9.615
  },
  {
   "port": "cfg_clk",
   "period_ns": 19.23,
   "target_ns": 19.23
  },
  {
   "port": "rx_fclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "touba_demod_tb",
  "files": [
   "model/touba_model_pkg.sv",
   "tb/touba_stim_pkg.sv",
   "tb/touba_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=single",
   "+test=rates",
   "+test=oneclass",
   "+test=backpressure",
   "+test=bursts",
   "+test=rx_reset",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=axi",
   "+test=stalls",
   "+test=long_stall"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/touba_model_pkg.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/touba_demod_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}