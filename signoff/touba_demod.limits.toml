# Touba-DEMOD burst demodulator: limits from the specification

kind = "block"
kit  = "sky130hd"

# Ceiling on synthesized cells: twice the planned 90,000
cells = 180000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Assumed SRAM power for the static drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0

# Longest crossing bound: one rx_fclk period, the longest pointer update interval
[timing]
max_delay_ns = 20.0

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 19.23
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "rx_fclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# West: source-synchronous receive lanes, both edges of rx_fclk
[[timing.port]]
name       = ["rx_i*", "rx_q*", "rx_valid", "rx_start", "rx_tag*"]
modes      = ["func"]
input_ns   = [2.0, 8.0]
both_edges = true
against    = "pin"
driver     = "sky130_fd_sc_hd__buf_4"

# East: LLR stream to the decoder
[[timing.port]]
name      = "llr_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# North: SNR report
[[timing.port]]
name      = "snr_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# North: AXI4-Lite on cfg_clk
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# South: scan shift, 20% of the scan period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Every other port in every mode: clocks, resets, test inputs, and all ports in shift
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "throughput_per_lane_msym_s"
value  = "bench_throughput_msym_s / bench_lanes"
min    = 50.0

[[goal]]
figure = "bench_pilot_to_llr_cycles"
max    = 27

# Outline fixed at RTL freeze: 58% starting utilization (cells, taps and
# macros over the core) at 1.6:1, from the placed scan netlist
[[goal]]
figure = "die_area_um2"
max    = 8073000
