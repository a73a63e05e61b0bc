# ------------------------------------------------------------------------------
# route.tcl : global route, repair, antennas, fill and detailed route
# ------------------------------------------------------------------------------

set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set reports [file join [flow_input FLOW_DIR] reports]
file mkdir $reports

estimate_parasitics -placement
read_modes
set_placement_padding -masters $tie_master -left 1 -right 1

# ==============================================================================
# Global route
# ==============================================================================

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $reports route_congestion.rpt]

# ==============================================================================
# Repair on global routes
# ==============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
with_case_lifted {repair_limits}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports groute_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $reports groute_hold_ends.rpt]

# ==============================================================================
# Antennas
# ==============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas -report_file [file join $reports groute_antennas.rpt]

# ==============================================================================
# Fill
# ==============================================================================

# Decap and filler cells go in ahead of detailed routing, so that the router
# routes around them. The tie cells' padding has served legalization and
# would fail the placement check once fill closes the gaps.
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route -output_drc [file join $reports route_drc.rpt] \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1
check_antennas -report_file [file join $reports route_antennas.rpt]
puts "route: [router_markers [file join $reports route_drc.rpt]] router violations"

write_stage 6_final
write_verilog [file join [flow_input FLOW_DIR] 6_final.v]

# ==============================================================================
# Extraction
# ==============================================================================

# Each corner takes the kit's own RC rules, max at the slow one and min at the
# fast one. The reports on these wires come from a session of their own.
foreach {corner rules} [list slow [flow_input RC_RULES_MAX] fast [flow_input RC_RULES_MIN]] {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef [file join [flow_input FLOW_DIR] 6_final_$corner.spef]
}
report_wire_length -summary > [file join $reports route_wire_length.rpt]
