# ------------------------------------------------------------------------------
# touba_demod_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.3  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ==============================================================================
# Mode
# ==============================================================================

# Shift: scan_clk reaches every flop through the clock muxes, the clock gates
# are open and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Resets are held inactive while the chains shift, or they would clear them
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx_rst_n}]

source [file join [file dirname [info script]] touba_demod_common.sdc]

# ==============================================================================
# South: scan ports on scan_clk
# ==============================================================================

set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$scan_outside -max 8.0 $scan_inputs
set_input_delay  {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 8.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# ==============================================================================
# Idle functional ports
# ==============================================================================

# Functional ports are idle while the chains shift. Their paths are bounded,
# datapath only, rather than budgeted against scan_clk.
set idle_inputs  [get_ports {rx_i* rx_q* rx_valid rx_start rx_tag* llr_ready snr_ready
                             s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                             s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set idle_outputs [get_ports {llr_data* llr_tag* llr_valid snr_data* snr_tag* snr_valid
                             s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                             s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_max_delay 8.0 -ignore_clock_latency -from $idle_inputs
set_max_delay 8.0 -ignore_clock_latency -to   $idle_outputs
# Idle ports need no hold check while the chains shift
set_false_path -hold -from $idle_inputs
set_false_path -hold -to   $idle_outputs
