# ------------------------------------------------------------------------------
# layout_hooks.tcl : layout program settings beyond OpenROAD's commands
# ------------------------------------------------------------------------------

# Wire estimates follow the kit's max extraction rules, so that placement,
# the trees and repair see the wires that sign-off extracts. With the
# platform's layer values alone, a layout repaired to +0.04 ns on global
# routes read -0.91 ns once extracted.
set_extraction_rules_file $::env(RC_RULES_MAX)

# ==============================================================================
# Commands in the layout program's own form
# ==============================================================================

# The flow's scripts call these by name, and load.tcl fails a stage whose
# hook file leaves one out, so that another program needs only its own
# versions here.

# Slew, load and fanout repair; the nets of ports under case analysis get
# buffers too
proc repair_limits {} {
    repair_design -case_ports
}

# The clock trees, within the flow's skew and slew bounds and without copies
# of clock gates
proc build_clock_trees {max_skew max_slew cluster_size cluster_diameter} {
    clock_tree_synthesis -no_gate_clones \
        -max_skew $max_skew -max_slew $max_slew \
        -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
}

# Router violations of a routed database, counted without routing
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# One mode's constraints as an SDC file
proc write_mode_sdc {mode file} {
    write_sdc -mode $mode $file
}

# Mean clock arrival at a clock's registers at one corner, in ns
proc clock_mean_arrival {clock corner} {
    return [mean_clock_arrival $clock $corner]
}
