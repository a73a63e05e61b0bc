# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join [flow_input FLOW_DIR] reports]
file mkdir $reports

# ==============================================================================
# Global placement
# ==============================================================================

# Synthesis buffered its nets before the cells had places, and repair
# buffers them again on the placed wires
if {$place_remove_buffers} {
    remove_buffers
}

set placement_options [list -density $place_density -random_seed $place_seed]
if {$place_timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# ==============================================================================
# Scan chains
# ==============================================================================

set records [scan::flops]
set chains  [scan::chains $records $scan_chain_count [expr {round($scan_stripe_width * $dbu)}]]
set stitched [scan::stitch $chains $lockup_master]

set lengths [lmap row $stitched {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_balance_limit)} {
    error "place: chains of $shortest to $longest flops are not balanced"
}

set handle [open [file join $reports scan_chains.txt] w]
puts $handle [format "%-6s %-7s %-8s %-50s %s" chain flops lockups head tail]
foreach row $stitched {
    puts $handle [format "%-6s %-7s %-8s %-50s %s" {*}$row]
}
close $handle
puts "place: [llength $records] scan flops in $scan_chain_count chains of $shortest to $longest"

global_connect

# ==============================================================================
# Repair
# ==============================================================================

# The flow's own fanout bound gives scan_en and the resets buffer trees.
# Their ports stand under case analysis, whose nets repair otherwise leaves
# with all their loads.
set_max_fanout $place_max_fanout [current_design]

# Every port that switches gets a buffer of its own, which sign-off asks for
buffer_ports

estimate_parasitics -placement
with_case_lifted {repair_limits}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end        > [file join $reports place_setup_ends.rpt]
report_checks -path_delay max -path_group core_clk -digits 3         > [file join $reports place_core_clk.rpt]
report_checks -path_delay min -group_path_count 5 -format end        > [file join $reports place_hold_ends.rpt]
with_case_lifted {report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]}
report_design_area                                                   > [file join $reports place_area.rpt]

# Worst and total negative slack of each clock
set handle [open [file join $reports place_slack.txt] w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {
        report_checks -path_delay max -path_group $name -group_path_count 1000000 -format end -digits 4
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text "\n"] {
        if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((VIOLATED|MET)\)} $line -> slack]} continue
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $handle [format "%-10s wns %8.3f tns %10.3f failing %6d" $name $worst $total $failing]
}
puts $handle [format "%-10s wns %8.3f" hold [sta::worst_slack -min]]
close $handle

write_stage 4_place
