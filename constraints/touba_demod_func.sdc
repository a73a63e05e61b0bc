# ------------------------------------------------------------------------------
# touba_demod_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 9.615                     [get_ports core_clk]
create_clock -name cfg_clk  -period 19.23  -waveform {0 9.615} [get_ports cfg_clk]
create_clock -name rx_fclk  -period 20.0                       [get_ports rx_fclk]

set_clock_uncertainty -setup 0.3  [get_clocks {core_clk rx_fclk}]
set_clock_uncertainty -setup 0.4  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk cfg_clk rx_fclk}]

# The chip may deliver cfg_clk's edge up to 0.25 ns after or 0.15 ns before
# core_clk's at the pins, so paths between the two carry that offset on top
# of the capturing clock's own uncertainty.
set_clock_uncertainty -setup 0.55 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -setup 0.55 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.30 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: the clock muxes pass the functional clocks, the reset
# synchronizers are in the path and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] touba_demod_common.sdc]

# ==============================================================================
# West: receive lanes on rx_fclk
# ==============================================================================

# Data on both edges, counted from the launching edge at the pin
set rx_lanes [get_ports {rx_i* rx_q* rx_valid rx_start rx_tag*}]
set_input_delay -clock rx_fclk -max 8.0 $rx_lanes
set_input_delay -clock rx_fclk -min 2.0 $rx_lanes
set_input_delay -clock rx_fclk -clock_fall -max 8.0 -add_delay $rx_lanes
set_input_delay -clock rx_fclk -clock_fall -min 2.0 -add_delay $rx_lanes

# ==============================================================================
# East: LLR stream on core_clk
# ==============================================================================

set core_outside [at_mean_arrival core_clk]
set llr_inputs   [get_ports llr_ready]
set llr_outputs  [get_ports {llr_data* llr_tag* llr_valid}]
set_input_delay  {*}$core_outside -max 4.3 $llr_inputs
set_input_delay  {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 4.3 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs

# ==============================================================================
# North: SNR report on core_clk
# ==============================================================================

set snr_inputs  [get_ports snr_ready]
set snr_outputs [get_ports {snr_data* snr_tag* snr_valid}]
set_input_delay  {*}$core_outside -max 3.8 $snr_inputs
set_input_delay  {*}$core_outside -min 0.0 $snr_inputs
set_output_delay {*}$core_outside -max 3.8 $snr_outputs
set_output_delay {*}$core_outside -min 0.0 $snr_outputs

# ==============================================================================
# North: AXI4-Lite on cfg_clk
# ==============================================================================

set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$cfg_outside -max 9.6 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 9.6 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# ==============================================================================
# South: scan ports and scan paths
# ==============================================================================

# Scan inputs are idle in this mode and reach scan data pins only, which the
# bound below covers. They carry no outside delay and no tree latency, so the
# bound is the wire's own rather than what is left of a period after them.
set scan_inputs [get_ports scan_in*]
set_input_delay -clock core_clk -max 0.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# Flops ignore their scan data while scan_en is low, and chains cross clock
# domains through lockup latches. Paths into scan data pins and out of the
# scan outputs are bounded to one core_clk period, datapath only, and shift
# mode times them in full.
set scan_paths [concat [get_pins -quiet */SCD] [get_ports scan_out*]]
set_max_delay 9.6 -ignore_clock_latency -to $scan_paths
# Hold on scan paths matters only while shifting, where shift mode checks it.
# With scan_en low every scan flop takes D (Liberty next_state
# (D&!SCE)|(SCD&SCE)), and the equivalence check of the stitched netlist
# with scan_en held at 0 (make equiv) proves that no SCD value reaches state.
set_false_path -hold -to $scan_paths

# ==============================================================================
# South: asynchronous resets
# ==============================================================================

set reset_ports [get_ports {core_rst_n cfg_rst_n rx_rst_n}]

# Resets are asynchronous and only reach reset synchronizers in this mode.
# Their assertion is bounded to 5.0 ns from the pin, datapath only.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
# Removal is made safe by the synchronizers, so no hold check applies
set_false_path -hold -from $reset_ports

# ==============================================================================
# Receive FIFO crossings
# ==============================================================================

# Synthesis keeps each module and joins its levels with a slash, the flat
# netlist of the layout joins them with a dot
if {![info exists level_separator]} {
    set level_separator .
}
set fifo    u_rx_fifo$level_separator

# Write pointer into the core side within one core_clk period less its
# setup uncertainty, as the FIFO depth calculation counts it
set_max_delay 9.3 -ignore_clock_latency \
    -from [get_pins ${fifo}wptr_gray*/CLK] -to [get_pins ${fifo}u_wptr_sync${level_separator}stage1*/D]
# Hold between unrelated clocks is meaningless on a Gray pointer
set_false_path -hold \
    -from [get_pins ${fifo}wptr_gray*/CLK] -to [get_pins ${fifo}u_wptr_sync${level_separator}stage1*/D]

# Read pointer into the receive side within one rx_fclk period less its
# setup uncertainty, as the FIFO depth calculation counts it
set_max_delay 19.7 -ignore_clock_latency \
    -from [get_pins ${fifo}rptr_gray*/CLK] -to [get_pins ${fifo}u_rptr_sync${level_separator}stage1*/D]
# Hold between unrelated clocks is meaningless on a Gray pointer
set_false_path -hold \
    -from [get_pins ${fifo}rptr_gray*/CLK] -to [get_pins ${fifo}u_rptr_sync${level_separator}stage1*/D]

# Drop counter updates at most every 20.0 ns. Less the launch uncertainty
# and the first stage's capture window, successive values cannot overlap.
set_max_delay 19.2 -ignore_clock_latency \
    -from [get_pins ${fifo}drop_gray*/CLK] -to [get_pins ${fifo}u_drop_sync${level_separator}stage1*/D]
# Hold between unrelated clocks is meaningless on a Gray counter
set_false_path -hold \
    -from [get_pins ${fifo}drop_gray*/CLK] -to [get_pins ${fifo}u_drop_sync${level_separator}stage1*/D]

# Receive live flag must reach the core side no later than a write pointer
# change made on the same edge, so half a core_clk period less uncertainty
set_max_delay 4.5 -ignore_clock_latency \
    -from [get_pins ${fifo}rx_live_wr*/CLK] -to [get_pins ${fifo}u_rx_live_sync${level_separator}stage1*/D]
# Hold between unrelated clocks is meaningless on a level flag
set_false_path -hold \
    -from [get_pins ${fifo}rx_live_wr*/CLK] -to [get_pins ${fifo}u_rx_live_sync${level_separator}stage1*/D]

# Core live flag against the read pointer, so half an rx_fclk period less
# uncertainty
set_max_delay 9.7 -ignore_clock_latency \
    -from [get_pins ${fifo}core_live*/CLK] -to [get_pins ${fifo}u_core_live_sync${level_separator}stage1*/D]
# Hold between unrelated clocks is meaningless on a level flag
set_false_path -hold \
    -from [get_pins ${fifo}core_live*/CLK] -to [get_pins ${fifo}u_core_live_sync${level_separator}stage1*/D]

# An entry is read no earlier than the third core_clk edge after its write
# pointer update, so two core periods less uncertainty
set_max_delay 18.9 -ignore_clock_latency \
    -from [get_pins ${fifo}mem*/CLK] -to [get_pins ${fifo}rdata*/D]
# The entry is stable for several core cycles before it is read
set_false_path -hold \
    -from [get_pins ${fifo}mem*/CLK] -to [get_pins ${fifo}rdata*/D]
