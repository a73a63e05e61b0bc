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

# Repair and reports look at both corners unless a stage names one. The
# SRAMs have a typical view only, which serves in both.
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_liberty -corner $corner [flow_input LIB_[string toupper $corner]]
    foreach sram_lib [flow_input SRAM_LIBS] {
        read_liberty -corner $corner $sram_lib
    }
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

# Settings that only the layout program knows, which the make include names
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# Routing layers need the tracks, which the floorplan makes
if {[info exists ::env(STAGE_INPUT)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ==============================================================================
# Timing on built trees
# ==============================================================================

# Both modes at both corners, with propagated clocks. Port budgets count
# from the tree's mean arrival. The shift scenes exist before their
# constraints are read, so that those budgets find them.
proc read_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func [flow_input SDC_FUNC]
    set_mode shift
    foreach corner $::timing_corners {
        set library [flow_input LIB_[string toupper $corner]]
        define_scene ${corner}_shift -mode shift -liberty [concat $library [flow_input SRAM_LIBS]]
    }
    read_sdc -mode shift [flow_input SDC_SHIFT]
    set_propagated_clock [all_clocks]
    set_mode func
    set_propagated_clock [all_clocks]
}

# Parasitics of a routed stage, extracted at each corner, for the scenes of
# both modes at that corner
proc read_stage_parasitics {stage} {
    foreach corner $::timing_corners {
        set spef [file join [flow_input FLOW_DIR] ${stage}_$corner.spef]
        foreach scene [list $corner ${corner}_shift] {
            read_spef -corner $scene $spef
        }
    }
}

# Markers in a report of the router's checker, which leaves the file empty
# when there are none
proc router_markers {report} {
    set count 0
    set handle [open $report r]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}

# ==============================================================================
# Stage output
# ==============================================================================

proc write_stage {name} {
    set folder [flow_input FLOW_DIR]
    write_db  [file join $folder $name.odb]
    write_def [file join $folder $name.def]
}
