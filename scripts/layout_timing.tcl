# ------------------------------------------------------------------------------
# layout_timing.tcl : one corner of the laid-out block, ready to time
# ------------------------------------------------------------------------------

proc report_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc report_file {name} {
    set path [report_input $name]
    if {![file readable $path]} {
        error "$name: $path cannot be read"
    }
    return $path
}

set corner [report_input CORNER]
set layout [report_file LAYOUT_DEF]

# ==============================================================================
# Kit views
# ==============================================================================

read_lef [report_file TECH_LEF]
read_lef [report_file CELL_LEF]
foreach sram_lef [report_input SRAM_LEFS] {
    read_lef $sram_lef
}

# The SRAMs have a typical view only, which both corners take
read_liberty [report_file LIB_$corner]
foreach sram_lib [report_input SRAM_LIBS] {
    read_liberty $sram_lib
}

# ==============================================================================
# Layout and parasitics
# ==============================================================================

read_def $layout
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

source [report_file RC_SETTINGS]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef [report_file LAYOUT_SPEF]
    set parasitics "extracted, [file tail $::env(LAYOUT_SPEF)]"
} elseif {$routed} {
    error "[file tail $layout] is routed, but no extracted parasitics were given"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ==============================================================================
# Constraints
# ==============================================================================

# The tree is built, so port budgets count from the mean clock arrival
set clock_tree_built 1
read_sdc [report_file SDC_FUNC]
set_propagated_clock [all_clocks]

# ==============================================================================
# Shared helpers
# ==============================================================================

# Arrival of a register clock pin's active edge, early (min) or late (max),
# and the clock's latency there
proc clock_arrival {pin side} {
    set transition [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
    return [get_property $pin arrival_${side}_$transition]
}

proc clock_latency {pin side} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
        error "[get_full_name $pin] has no clock"
    }
    set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? 1 : 0}]
    return [expr {[clock_arrival $pin $side] - [lindex [$clock waveform] $edge] * 1e9}]
}

set report_lines {}
proc report_line {text} {
    global report_lines
    lappend report_lines $text
    puts $text
}

proc write_report {heading failures} {
    global report_lines
    set handle [open [report_input REPORT] w]
    puts $handle $heading
    puts $handle ""
    puts $handle [join $report_lines "\n"]
    puts $handle ""
    if {[llength $failures]} {
        foreach failure $failures {
            puts $handle "FAIL $failure"
            puts "FAIL $failure"
        }
    } else {
        puts $handle "PASS"
    }
    close $handle
}
