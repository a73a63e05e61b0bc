# ------------------------------------------------------------------------------
# views.tcl : hand-off views of the finished block
# ------------------------------------------------------------------------------

# A session either writes the timing model and parasitics of one corner
# (ss or ff), or the layout views (layout). A model made with both corners
# loaded would take the slow delays into the fast view.
set view [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
switch -- $view {
    ss      { set timing_corners {slow} }
    ff      { set timing_corners {fast} }
    layout  { set timing_corners {slow} }
    default { error "views: VIEW_CORNER is ss, ff or layout, not '$view'" }
}
set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set folder [flow_input VIEW_DIR]
file mkdir $folder

# ==============================================================================
# Layout views
# ==============================================================================

if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $design_top.lef]
    write_verilog -remove_cells $filler_cells [file join $folder $design_top.v]
    write_verilog -include_pwr_gnd -remove_cells $filler_cells [file join $folder ${design_top}_pg.v]

    # Port budgets name the register nearest the mean clock arrival. Sign-off
    # finds it on extracted wires, so the slow corner's parasitics are read
    # into each mode's scene before that mode's constraints.
    set spef [file rootname [flow_input STAGE_INPUT]]_slow.spef
    set clock_tree_built 1
    read_spef -corner slow $spef
    read_sdc -mode func [flow_input SDC_FUNC]
    set_propagated_clock [all_clocks]

    set_mode shift
    define_scene slow_shift -mode shift -liberty [concat [flow_input LIB_SLOW] [flow_input SRAM_LIBS]]
    read_spef -corner slow_shift $spef
    read_sdc -mode shift [flow_input SDC_SHIFT]
    set_propagated_clock [all_clocks]

    foreach mode {func shift} {
        write_mode_sdc $mode [file join $folder ${design_top}_$mode.sdc]
    }

# ==============================================================================
# Timing model and parasitics of one corner
# ==============================================================================

} else {
    set rules [flow_input [expr {$view eq "ss" ? "RC_RULES_MAX" : "RC_RULES_MIN"}]]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    set spef [file join $folder ${design_top}_$view.spef]
    write_spef $spef
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc [flow_input MODEL_SDC]
    set_propagated_clock [all_clocks]
    set model [file join $folder ${design_top}_$view.lib]
    write_timing_model -library_name ${design_top}_$view -cell_name $design_top $model

    # The model writer leaves the clock reconvergence pessimism of the 5%
    # derates in each clock's minimum period, up to 0.2 ns on the shared
    # core_clk trunk, which the block's own timing removes. Each clock's
    # minimum_period is replaced by the period less the worst slack of its
    # register paths in this session.
    set channel [open $model r]
    set text [read $channel]
    close $channel
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [format %.5f [expr {[sta::find_clk_min_period $clock 0] * 1e9}]]
        set pattern [string cat {(related_pin : "} $name {";\s*timing_type : minimum_period;} \
            {\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.e+-]+("\);\s*\}} \
            {\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.e+-]+(")}]
        set count [regsub -all $pattern $text "\\1$period\\2$period\\3" text]
        if {$count != 1} {
            error "views: $count minimum_period arcs of $name in the model, one expected"
        }
        puts "views: $name minimum_period $period ns"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
}
