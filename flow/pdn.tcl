# ------------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM connections
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ==============================================================================
# SRAM grids
# ==============================================================================

# The met5 straps run on over every SRAM and drop onto its met4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

write_stage 2_pdn
