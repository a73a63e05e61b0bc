# ------------------------------------------------------------------------------
# synth.tcl : gatesyn script for the flat touba_demod netlist
# ------------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [setting DESIGN_TOP]
set file_list  [setting RTL_FILE_LIST]
set sdc_file   [setting SYNTH_SDC]
set out_dir    [setting SYNTH_DIR]
set num_lanes  [setting NUM_LANES]
set threads    [setting THREADS]

file mkdir $out_dir
set_thread_count $threads

# ==============================================================================
# Libraries
# ==============================================================================

# The slow corner comes first, since the first library sets the units
read_liberty [setting LIB_SLOW]
foreach sram_lib [setting SRAM_LIBS] {
    read_liberty $sram_lib
}
read_lef -tech [setting TECH_LEF]

# Plain flops only. Each has a scan twin with the same pins plus SCD and SCE,
# so the swap after the floorplan is one for one; an enable flop would
# become the slower sedfxtp.
set_dont_use [concat [setting DONT_USE_CELLS] \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ==============================================================================
# Register policy
# ==============================================================================

# Keep every register under its source name, so the sign-off RTL comparison
# and the scan chains see the registers that the RTL writes
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimise across modules, but keep each cell under its module's path, so
# that cells count by unit and the floorplan can fence a unit by name
set_keep_hierarchy -all -across

# ==============================================================================
# Sources
# ==============================================================================

# Paths in the list count from the folder where synthesis runs
set sources  {}
set includes {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder] || [regexp {^-I\s*(.+)$} $line -> folder]} {
        lappend includes [file normalize $folder]
    } else {
        lappend sources [file normalize $line]
    }
}
close $handle

set read_options [list -top $top -parameter NUM_LANES=$num_lanes]
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources
link_design $top

# The constraints name registers inside kept modules by this separator
set level_separator /
read_sdc -read_dir [setting SDC_READ_DIR] $sdc_file

# ==============================================================================
# Build
# ==============================================================================

synthesize -stages [file join $out_dir stages]

report_results                   > [file join $out_dir results.rpt]
report_cell_usage -flat          > [file join $out_dir cell_usage.rpt]
report_design_area               > [file join $out_dir area.rpt]
report_checks -path_count 20     > [file join $out_dir timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir electrical.rpt]

write_netlist -flat -paths [file join $out_dir $top.v]
