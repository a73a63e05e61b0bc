# ------------------------------------------------------------------------------
# touba_demod_common.sdc : drivers, loads and derates shared by both modes
# ------------------------------------------------------------------------------

# ==============================================================================
# Electrical environment
# ==============================================================================

set port_driver  sky130_fd_sc_hd__buf_4
set port_load    0.020

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]

# Slew limits (specification section 16, slew limits). Data nets are held
# to 1.0 ns, derived there from the standard cells' characterized range at
# ss, the period, delay accuracy at slow edges and short-circuit power. The
# SRAM address and mask pins are held to 0.5 ns by their own views, whose
# 0.04 ns pin limit (the end of their tables, below what any cell drives)
# the run-time copies rewrite to the views' default of 0.5 ns.
# Clock nets are held by the trees' own slew settings in the layout flow and
# by sign-off's 150 ps at the clock pins.
set_max_transition 1.0 [current_design]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters
