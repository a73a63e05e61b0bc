# ------------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# ------------------------------------------------------------------------------

set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join [flow_input FLOW_DIR] reports]
file mkdir $reports

read_sdc -mode func [flow_input SDC_FUNC]
set_placement_padding -masters $tie_master -left 1 -right 1

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Input pins on a net, the clock pins of its sinks
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# A clock buffer at a point (database units), with a net of its own behind
# it. The net takes a name apart from the buffer's, since a parasitics file
# maps both into one name space.
proc clock_buffer {name x y {input NULL}} {
    global block db cts_tap_buffer
    set inst [odb::dbInst_create $block [$db findMaster $cts_tap_buffer] ${name}_buffer]
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

proc sink_centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# ==============================================================================
# Clock muxes
# ==============================================================================

# Each clock mux stands on the core edge beside its clock pin, but for those
# that the tree builder may move towards their sinks. Placement repair and
# the tree builder size the muxes as loads ask (the core mux came out as
# mux2_2, at 0.7 ns), so they are set to the strongest size and kept.
# A designed core_clk trunk (CTS_TRUNK) starts at the mux beside its pin
set trunk_mode [expr {[info exists ::env(CTS_TRUNK)] && $::env(CTS_TRUNK) ne "" && $::env(CTS_TRUNK)}]
if {$trunk_mode} {
    set clock_muxes_free {}
}
set core [$block getCoreArea]
foreach {port mux} $clock_muxes {
    set box  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set inst [$block findInst $mux]
    $inst swapMaster [$db findMaster $clock_mux_master]
    set_dont_touch [get_cells $mux]
    if {$port in $clock_muxes_free} continue
    set inset [expr {round($clock_mux_inset * $dbu)}]
    if {[$box yMax] <= [$core yMin]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$core yMin] + $inset}]
    } else {
        set x [expr {[$core xMin] + $inset}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ==============================================================================
# SRAM clock gates
# ==============================================================================

# Each SRAM port's clock gate stands at the macro's clock pin at full size,
# kept from sizing. Left to placement and the tree builder, a gate stood up
# to 700 um from its pin as sdlclkp_1, and the SRAM pins arrived 0.8 ns apart.
set sram_gates 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    foreach iterm [net_sinks [output_net $inst GCLK]] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        $inst swapMaster [$db findMaster $sram_gate_master]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set_dont_touch [get_cells [$inst getName]]
        incr sram_gates
    }
}
puts "cts: $sram_gates SRAM clock gates at their pins"

# ==============================================================================
# rx_fclk taps
# ==============================================================================

# The capture flops hang on a short tree of their own right behind the mux,
# which the tree builder leaves alone, so their insertion stays short. The
# flops of one edge spread along the fence, so each tap takes a few
# neighbours in height order. One tap for each edge gave 222 ps of clock slew
# at the typical corner, against a limit of 150 ps. The taps hang on one
# trunk buffer, since the mux alone drove them and the FIFO's tree with a
# 0.70 ns slew at the slow corner.
set rx_mux_net [output_net [$block findInst u_rx_clk_mux.u_mux] X]
set capture_sinks {}
foreach iterm [net_sinks $rx_mux_net] {
    set inst [$iterm getInst]
    if {![string match "u_rx_capture.*" [$inst getName]]} continue
    set edge [expr {[$inst findITerm CLK_N] ne "NULL" ? "fall" : "rise"}]
    dict lappend capture_sinks $edge [list [lindex [centre $inst] 1] $iterm]
}
set all_sinks [lmap pair [concat {*}[dict values $capture_sinks]] {lindex $pair 1}]
lassign [sink_centroid $all_sinks] x y
set trunk_net [clock_buffer rx_capture_clock $x $y $rx_mux_net]
set capture_nets [list $trunk_net]
dict for {edge sinks} $capture_sinks {
    set sinks [lmap pair [lsort -integer -index 0 $sinks] {lindex $pair 1}]
    set groups [expr {([llength $sinks] + $rx_tap_sinks - 1) / $rx_tap_sinks}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        lassign [sink_centroid $members] x y
        set net [clock_buffer rx_capture_${edge}_clock_$group $x $y $trunk_net]
        move_sinks $members $net
        lappend capture_nets $net
    }
}

detailed_placement

if {$trunk_mode} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}

# ==============================================================================
# Trees
# ==============================================================================

# With a designed core_clk tree every net of it is kept, so the builder
# makes only the other clocks' trees. The pin's net to the core mux is left
# alone too, where the builder would put two inverters ahead of the mux.
estimate_parasitics -placement
set skip_nets [lmap net $capture_nets {$net getName}]
if {$trunk_mode} {
    lappend skip_nets [[[$trunk_mux findITerm A0] getNet] getName]
}
set_cts_config -root_buf $cts_root_buffer -buf_list $cts_buffers -skip_nets $skip_nets
build_clock_trees $cts_max_skew $cts_max_slew $cts_cluster_size $cts_cluster_diameter
report_cts -out_file [file join $reports cts_trees.rpt]
if {$trunk_mode} {
    foreach leaf $trunk_leaves {
        unset_dont_touch [get_cells [$leaf getName]]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                unset_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    trunk_balance
    foreach pad $trunk_pads {
        set_dont_touch [get_cells [$pad getName]]
        set_dont_touch [get_nets [[[$pad findITerm X] getNet] getName]]
    }
    detailed_placement
}

# The tree builder evens the capture trunk with the FIFO by a chain ahead of
# it. The chain is taken out so that the capture flops see the clock early,
# and hold repair pads the capture-to-FIFO paths instead.
foreach net [list $trunk_net] {
    set tap_input [[$block findInst "[$net getName]_buffer"] findITerm A]
    set chain_net [$tap_input getNet]
    $tap_input disconnect
    $tap_input connect $rx_mux_net
    while {$chain_net ne $rx_mux_net && ![llength [net_sinks $chain_net]]} {
        set driver [lindex [lmap iterm [$chain_net getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }] 0]
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $chain_net
        set chain_net $input_net
    }
}

# ==============================================================================
# cfg_clk against core_clk
# ==============================================================================

# Paths between the two clocks are timed as synchronous, but the cfg tree is
# far smaller and ends earlier. Delay cells at its root bring its mean
# arrival at the slow corner to within a tolerance of the core's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The cells go in right behind the mux, which is kept meanwhile
set cfg_mux_net [output_net [$block findInst u_cfg_clk_mux.u_mux] X]
unset_dont_touch [get_cells u_cfg_clk_mux.u_mux]
set cfg_delays {}
for {set step 0} {$step < $cfg_delay_steps} {incr step} {
    set gap [expr {[clock_mean_arrival core_clk slow] - [clock_mean_arrival cfg_clk slow]}]
    puts [format "cts: cfg_clk arrives %.3f ns before core_clk" $gap]
    if {$gap < $cfg_balance_tolerance} break
    set cell [expr {$gap > $cfg_long_delay ? $cfg_long_delay_cell : $cfg_short_delay_cell}]
    lappend cfg_delays [insert_buffer -buffer_cell $cell -net [get_nets [$cfg_mux_net getName]] \
        -buffer_name cfg_clock_delay -net_name cfg_clock_delayed]
    estimate_parasitics -placement
}
foreach delay $cfg_delays {
    set_dont_touch $delay
}
set_dont_touch [get_cells u_cfg_clk_mux.u_mux]

# ==============================================================================
# Tree roots
# ==============================================================================

# The builder sets each tree's root inverter among the sinks and leaves the
# mux, or the last cfg delay cell, to drive the whole wire to it from the
# south edge (0.71 ns and 0.91 ns of slew at ss). The core root moves halfway
# back along that wire, so that the two share it with no added stage. A delay
# cell drives too weakly even for half the wire (0.62 ns), so the cfg root
# stands beside it.
foreach mux [expr {$trunk_mode ? {u_cfg_clk_mux.u_mux} : {u_core_clk_mux.u_mux u_cfg_clk_mux.u_mux}}] {
    set driver [$block findInst $mux]
    set root [[lindex [net_sinks [output_net $driver X]] 0] getInst]
    while {[string match cfg_clock_delay* [$root getName]]} {
        set driver $root
        set root [[lindex [net_sinks [output_net $driver X]] 0] getInst]
    }
    set pull [expr {[string match cfg_clock_delay* [$driver getName]] ? 1.0 : 0.5}]
    lassign [centre $driver] driver_x driver_y
    lassign [centre $root] root_x root_y
    $root setLocation [expr {round($root_x + $pull * ($driver_x - $root_x))}] \
        [expr {round($root_y + $pull * ($driver_y - $root_y))}]
    $root setPlacementStatus PLACED
    puts "cts: [$root getName] moved [expr {round($pull * 100)}]% of the way to [$driver getName]"
}
detailed_placement

# ==============================================================================
# Receive lane delays
# ==============================================================================

# A lane's data reaches its capture flops straight from the pin, well ahead
# of the clock through the mux, the trunk and the tap. Delay cells on each lane
# bring the data less the clock into the window at both corners. The cells
# are kept out of repair, which would remove them.
foreach port [get_ports $rx_lane_ports] {
    foreach delay_cell $rx_lane_delay_cells {
        set net [get_nets -of_objects $port]
        set cell [insert_buffer -buffer_cell $delay_cell -net $net \
            -buffer_name rx_lane_delay -net_name rx_lane_delayed]
        set_dont_touch $cell
    }
}


# ==============================================================================
# Constraints on the built trees
# ==============================================================================

estimate_parasitics -placement
read_modes

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
with_case_lifted {repair_limits}
detailed_placement

# The builder aims at its slew on its own wire estimate, which the kit's
# extraction rules exceed on the longer tree nets
for {set pass 1} {$pass <= $cts_slew_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [repair_clock_slews] upsized split
    puts "cts: slew pass $pass, $upsized clock drivers upsized, $split clock nets split"
    detailed_placement
    if {!$upsized && !$split} break
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_clock_latency -digits 3                                       > [file join $reports cts_latency.rpt]
report_clock_skew -digits 3                                          > [file join $reports cts_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end        > [file join $reports cts_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end        > [file join $reports cts_hold_ends.rpt]
with_case_lifted {report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.rpt]}
report_design_area                                                   > [file join $reports cts_area.rpt]

write_stage 5_cts
