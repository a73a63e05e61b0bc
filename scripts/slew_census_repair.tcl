# ------------------------------------------------------------------------------
# slew_census_repair.tcl : area that slew, load and fanout repair takes at one
# slew limit, on the placement of slew_census.tcl
# ------------------------------------------------------------------------------
#
# STAGE_INPUT is census_placed.odb, CENSUS_LIMIT the slew limit in ns.
# Appends one line to CENSUS_DIR/census_repair_LIMIT.txt.

source [file join [file dirname [info script]] .. flow load.tcl]

set limit [flow_input CENSUS_LIMIT]
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

set_max_fanout $place_max_fanout [current_design]
set_max_transition $limit [current_design]
estimate_parasitics -placement
set area_before  [standard_cell_area]
set cells_before [llength [[ord::get_db_block] getInsts]]
with_case_lifted {repair_limits}
set area_after  [standard_cell_area]
set cells_after [llength [[ord::get_db_block] getInsts]]
if {$area_before <= 0} {
    error "slew_census_repair: no standard cells"
}
set handle [open [file join [flow_input CENSUS_DIR] census_repair_$limit.txt] w]
puts $handle [format "limit %s area_before_um2 %.0f area_after_um2 %.0f added_um2 %.0f cells_added %d" \
    $limit $area_before $area_after [expr {$area_after - $area_before}] [expr {$cells_after - $cells_before}]]
close $handle
