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

# Settings that only the layout program knows, which the make include names.
# The hook file also gives the commands below in the program's own form;
# a stage without them stops here rather than part way.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}
foreach command {repair_limits build_clock_trees check_routes write_mode_sdc clock_mean_arrival} {
    if {[info commands $command] eq ""} {
        error "load: no hook file gives $command (LAYOUT_HOOKS)"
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
    set ::modes_read 1
}

# ==============================================================================
# Limits on held nets
# ==============================================================================

# Case analysis holds the test inputs still in both modes, and the resets in
# shift, so their nets keep whatever slew placement left them. Sign-off
# judges slew and load on those nets too. Limit repairs and their reports
# therefore run with the case values lifted, which are set again after.
proc with_case_lifted {body} {
    global case_values
    set modes [expr {[info exists ::modes_read] ? [dict keys $case_values] : {func}}]
    foreach mode $modes {
        if {[info exists ::modes_read]} {
            set_mode $mode
        }
        foreach {port value} [dict get $case_values $mode] {
            unset_case_analysis [get_ports $port]
        }
    }
    set status [catch {uplevel 1 $body} result options]
    foreach mode $modes {
        if {[info exists ::modes_read]} {
            set_mode $mode
        }
        foreach {port value} [dict get $case_values $mode] {
            set_case_analysis $value [get_ports $port]
        }
    }
    if {[info exists ::modes_read]} {
        set_mode func
    }
    return -options $options $result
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

# Limit repair leaves the clock trees alone. A tree net over its slew limit,
# unless its driver is kept,
# gets the next larger inverter of the tree's list as its driver, and once
# that is the largest, a twin of the driver beside it takes the half of the
# sinks that lies furthest from it.
proc repair_clock_slews {} {
    global cts_buffers
    set block [ord::get_db_block]
    with_case_lifted {
        with_output_to_variable text {
            report_check_types -max_slew -violators
        }
    }
    set upsized 0
    set split 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[info exists done([$net getName])]} continue
        set done([$net getName]) 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_inst [$driver getInst]
            if {[$driver_inst isDoNotTouch]} continue
            set master [$driver_inst getMaster]
            set index [lsearch -exact $cts_buffers [$master getName]]
            if {$index < 0} continue
            if {$index < [llength $cts_buffers] - 1} {
                $driver_inst swapMaster [[ord::get_db] findMaster [lindex $cts_buffers [expr {$index + 1}]]]
                incr upsized
                continue
            }
            set sinks [lmap sink [$net getITerms] {expr {[$sink isOutputSignal] ? [continue] : $sink}}]
            if {[llength $sinks] < 2} continue
            set driver_x [[$driver_inst getBBox] xMin]
            set driver_y [[$driver_inst getBBox] yMin]
            set ranked [lsort -integer -index 0 [lmap sink $sinks {
                set box [[$sink getInst] getBBox]
                list [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}] $sink
            }]]
            set far [lmap pair [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $pair 1}]
            while {[$block findInst [set twin_name clock_twin_[incr ::clock_twins]]] ne "NULL"} {}
            set twin [odb::dbInst_create $block $master $twin_name]
            foreach input [$driver_inst getITerms] {
                if {![$input isOutputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
                }
            }
            set twin_net [odb::dbNet_create $block ${twin_name}_net]
            $twin_net setSigType CLOCK
            [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
            foreach sink $far {
                $sink disconnect
                $sink connect $twin_net
            }
            lassign [$driver_inst getLocation] x y
            $twin setLocation $x $y
            $twin setPlacementStatus PLACED
            incr split
        }
    }
    return [list $upsized $split]
}

# ==============================================================================
# Stage output
# ==============================================================================

proc write_stage {name} {
    set folder [flow_input FLOW_DIR]
    write_db  [file join $folder $name.odb]
    write_def [file join $folder $name.def]
}
