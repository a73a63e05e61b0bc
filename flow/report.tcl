# ------------------------------------------------------------------------------
# report.tcl : timing of a routed stage on its extracted wires
# ------------------------------------------------------------------------------

set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set stage   [flow_input REPORT_STAGE]
set folder  [flow_input FLOW_DIR]
set reports [file join $folder reports]
file mkdir $reports

read_modes
read_stage_parasitics $stage

# ==============================================================================
# Paths and limits
# ==============================================================================

report_checks -path_delay max -group_path_count 5 -format end        > [file join $reports ${stage}_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end        > [file join $reports ${stage}_hold_ends.rpt]
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {cap slew fanout} \
                                                                      > [file join $reports ${stage}_setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -digits 3          > [file join $reports ${stage}_hold_paths.rpt]
with_case_lifted {report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_electrical.rpt]}
report_clock_latency -digits 3                                       > [file join $reports ${stage}_latency.rpt]
report_design_area                                                   > [file join $reports ${stage}_area.rpt]

# ==============================================================================
# Summary
# ==============================================================================

# Worst and total negative slack over both modes and corners
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -format end -digits 4
}
set total 0.0
set failing 0
foreach line [split $text "\n"] {
    if {[regexp {\s(-[0-9]+\.[0-9]+)\s+\(VIOLATED\)} $line -> slack]} {
        set total [expr {$total + $slack}]
        incr failing
    }
}
set handle [open [file join $reports ${stage}_summary.txt] w]
puts $handle [format "setup_wns_ns %8.3f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ns %8.3f" $total]
puts $handle [format "setup_failing %6d" $failing]
puts $handle [format "hold_wns_ns  %8.3f" [sta::worst_slack -min]]
# Cells and macros without fill and decap
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts $handle [format "area_um2     %8.0f" $area]
close $handle
