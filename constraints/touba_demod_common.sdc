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

# The kit's SRAM views limit address and mask slew to 0.04 ns, the end of
# their own tables and beyond any driver. The flow reads copies without that
# limit, and the library default of the same views (0.5 ns) is held on every
# net instead, since OpenSTA takes a slew limit on ports and designs only.
set_max_transition 0.5 [current_design]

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
