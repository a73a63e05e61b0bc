# ------------------------------------------------------------------------------
# load.tcl : kit views, design and constraints for one stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

proc flow_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

# ==============================================================================
# Kit views
# ==============================================================================

read_lef [flow_input TECH_LEF]
read_lef [flow_input CELL_LEF]
foreach sram_lef [flow_input SRAM_LEFS] {
    read_lef $sram_lef
}

read_liberty [flow_input LIB_SLOW]
foreach sram_lib [flow_input SRAM_LIBS] {
    read_liberty $sram_lib
}

# ==============================================================================
# Design
# ==============================================================================

if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog [flow_input NETLIST]
    link_design $design_top
}

# A stage that edits instances reads no constraints, since exceptions on
# replaced pins would be dropped
if {![info exists read_constraints] || $read_constraints} {
    read_sdc [flow_input SDC_FUNC]
}
source [flow_input RC_SETTINGS]
set_dont_use $dont_use_cells

# Routing layers need the tracks, which the floorplan makes
if {[info exists ::env(STAGE_INPUT)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ==============================================================================
# Stage output
# ==============================================================================

proc write_stage {name} {
    set folder [flow_input FLOW_DIR]
    write_db  [file join $folder $name.odb]
    write_def [file join $folder $name.def]
}
