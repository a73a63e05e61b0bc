# ------------------------------------------------------------------------------
# settings.tcl : every number of the layout flow, by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and kit
# ==============================================================================

set design_top          touba_demod
set place_site          unithd
set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set lockup_master       sky130_fd_sc_hd__dlxtn_1
set scan_out_gate_master sky130_fd_sc_hd__and2_2
set symbol_bank_master  sky130_sram_2kbyte_1rw1r_32x512_8
set small_sram_master   sky130_sram_1kbyte_1rw1r_32x256_8

# Ports that the constraints hold by case analysis in each mode
set case_values {
    func  {test_mode 0 scan_en 0}
    shift {test_mode 1 scan_en 1 core_rst_n 1 cfg_rst_n 1 rx_rst_n 1}
}

# Cells that repair and placement may not use
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline (um): a core of 1.6 to 1 at 58% starting utilization, long side
# east-west
set die_width           3588.0
set die_height          2250.0
set core_margin         10.0

# Routing tracks: layer x_offset x_pitch y_offset y_pitch
set track_table {
    li1   0.23  0.46  0.17  0.34
    met1  0.17  0.34  0.17  0.34
    met2  0.23  0.46  0.23  0.46
    met3  0.34  0.68  0.34  0.68
    met4  0.46  0.92  0.46  0.92
    met5  1.70  3.40  1.70  3.40
}
set signal_layers       met1-met4
set clock_layers        met3-met4

# Macro grid: x on the met4 pitch, the top edge 0.8 um above a 6.9 um line
set macro_x_grid        0.92
set macro_top_grid      6.9
set macro_top_offset    0.8

# Symbol buffer: two rows of four banks around one read channel
set bank_west_band      230.0
set bank_south_band     70.0
set bank_channel        70.0
set bank_read_channel   120.0

# Pilot and coefficient macros: one row under the north edge
set small_west_band     150.0
set small_north_channel 80.0
set small_channel       70.0

# Keep-out around every macro, free of cells and rows
set macro_keepout       10.0

# Receive capture fence at the west pins, centred on the receive pins
set rx_centre           1125.0
set rx_fence_width      150.0
set rx_fence_height     800.0
set rx_fence_units      {u_rx_capture u_rx_fifo u_rx_clk_mux u_rx_rst}

# Pins: layer, pitch and the centre of each group along its edge (um)
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_length          2.0
set rx_pin_pitch        8.0
set llr_pin_pitch       10.0
set llr_pin_centre      1125.0
set axi_pin_pitch       6.0
set axi_pin_centre      915.0
set snr_pin_pitch       10.0
set snr_pin_centre      3160.0
set south_pin_pitch     20.0
set clock_pin_centre    1794.0
set scan_pin_pitch      40.0

# Taps
set tap_distance        14.0

# ==============================================================================
# Power grid
# ==============================================================================

set rail_width          0.48
set rail_pitch          5.44
set met4_strap_width    1.6
set met4_strap_pitch    27.14
set met4_strap_offset   13.57
set met5_strap_width    1.6
set met5_strap_pitch    27.2
set met5_strap_offset   13.6
set macro_grid_halo     2.0

# ==============================================================================
# Scan
# ==============================================================================

set scan_chain_count    16
set scan_balance_limit  0.05
set scan_stripe_width   120.0

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven placement buffers and sizes on the way, where the placed
# wires show the need, so that far less is left to the repairs after it
set place_density       0.62
set place_remove_buffers 1
set place_timing_driven 1
set place_seed          1
set place_max_fanout    24
# Setup repair after placement aims 0.1 ns past the clock: with data nets
# held to 1.0 ns, a placement repaired to +0.044 ns kept only +0.037 ns
# through routing (run r12_slew), under the +0.097 ns of release 1.0
set setup_margin        0.1

# ==============================================================================
# Clock trees
# ==============================================================================

set tie_master            sky130_fd_sc_hd__conb_1
set clock_gate_pattern    sky130_fd_sc_hd__sdlclkp_*

# Clock muxes, kept at this size beside their pins
set clock_muxes {
    core_clk u_core_clk_mux.u_mux
    cfg_clk  u_cfg_clk_mux.u_mux
    rx_fclk  u_rx_clk_mux.u_mux
}
set clock_muxes_free      {core_clk}
set clock_mux_master      sky130_fd_sc_hd__mux2_8
set clock_mux_inset       5.0
set sram_gate_master      sky130_fd_sc_hd__sdlclkp_4

# Trees of inverters, which are faster per stage than buffers
set cts_root_buffer       sky130_fd_sc_hd__clkinv_16
set cts_buffers           {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_max_skew          0.6
set cts_max_slew          0.45
set cts_cluster_size      24
set cts_cluster_diameter  60.0
set cts_slew_passes       3

# Designed core_clk tree (CTS_TRUNK): bisection depths that get a trunk
# inverter below the root, then taps and leaves of bounded count
set trunk_depths          {0 1 2 4 6}
set trunk_master          sky130_fd_sc_hd__clkinv_16
set trunk_tap_master      sky130_fd_sc_hd__clkinv_8
# Leaves of clkinv_4 and gate copies of 16 flops: the clock trees drew
# 63 mW of the workload's power, the leaves and their taps 32 mW of it
set trunk_leaf_master     sky130_fd_sc_hd__clkinv_4
set trunk_gated_tap_master sky130_fd_sc_hd__clkbuf_16
set trunk_tap_size        72
set trunk_tap_spread      400.0
set trunk_leaf_size       18
set trunk_leaf_spread     120.0
set trunk_gate_size       16
set trunk_gate_spread     60.0
set trunk_root_offset     8.0
set trunk_max_wire        800.0
set trunk_max_fanout      6
set trunk_pad_master      sky130_fd_sc_hd__clkbuf_4
set trunk_sizes           {
    {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
set trunk_balance_tolerance 0.3
set trunk_balance_slew    0.33
set trunk_leaf_slew       0.20
set trunk_balance_rounds  10
# Branches up to 0.45 ns early take smaller cells, and only later ones a pad
# cell: with pads from 0.35 ns, 462 pads held 4.4 mW and the trees drew
# 55.1 mW of the workload's power (run r12_port), against 248 pads and
# 52.2 mW here (run r12_pads), for a core_clk skew of 0.551 ns at ss
set trunk_pad_gap         0.45

# Receive capture tap and lane delays
set cts_tap_buffer        sky130_fd_sc_hd__clkbuf_16
set rx_tap_sinks          8
set rx_lane_ports         {rx_i* rx_q* rx_valid rx_start rx_tag*}
# Two delay cells on each lane (0.88 and 0.40 ns at ss), since the capture
# trunk made the clock 0.5 ns later than one cell's data delay allowed for
set rx_lane_delay_cells   {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlymetal6s4s_1}

# Delay cells at the cfg_clk root: the long cell where the gap exceeds
# cfg_long_delay, else the short one
set cfg_balance_tolerance 0.1
set cfg_long_delay        0.9
set cfg_long_delay_cell   sky130_fd_sc_hd__clkdlybuf4s50_2
set cfg_short_delay_cell  sky130_fd_sc_hd__clkbuf_8
set cfg_delay_steps       8

# Repair on the built trees
set cts_setup_margin      0.0
set cts_hold_margin       0.1

# ==============================================================================
# Routing
# ==============================================================================

# Global-route capacity kept back for pin access on met1 only. The die is
# full enough that a reserve on the upper layers (0.45, 0.35, 0.15 and 0.15
# were tried) shows as 9,000 tracks of overflow, which detailed routing then
# closed without a violation.
set route_layer_adjustments {
    met1 0.10
    met2 0.0
    met3 0.0
    met4 0.0
}
set route_bottom_layer   met1
set route_top_layer      met4
set route_setup_margin   0.0
set route_hold_margin    0.05
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ==============================================================================
# ECO
# ==============================================================================

set eco_rounds           3
set eco_max_transition   0.84
# The hand-off timing model states each clock's minimum period from the
# view session's own extraction, which read up to 0.02 ns below this flow's
# slack, so setup is closed to a floor above zero
set eco_setup_margin     0.08
set eco_setup_floor      0.04
# Sign-off read hold 0.033 ns below this flow's figure (0.051 against
# 0.084 ns, shift at ff), so hold under eco_hold_floor is repaired too
set eco_hold_margin      0.12
set eco_hold_floor       0.10
set port_buffer_master   sky130_fd_sc_hd__buf_1
set eco_clock_sink_slew  0.24
set clock_ports          {core_clk cfg_clk rx_fclk scan_clk}

# ==============================================================================
# Checks
# ==============================================================================

set check_max_utilization 0.68
set check_min_channel     60.0
