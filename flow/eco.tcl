# ------------------------------------------------------------------------------
# eco.tcl : last timing and routing repairs on the routed database
# ------------------------------------------------------------------------------

set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set block   [ord::get_db_block]
set folder  [flow_input FLOW_DIR]
set reports [file join $folder reports]
file mkdir $reports

read_modes
read_stage_parasitics 6_final

# Sign-off's extraction read slews up to 18% above this flow's on the same
# layout (1.074 against 0.91 ns at ss), so the ECO repairs to a tighter
# limit than the constraints' 1.0 ns. The SRAM address and mask pins keep
# their views' 0.5 ns.
foreach mode {shift func} {
    set_mode $mode
    set_max_transition $eco_max_transition [current_design]
}
set_placement_padding -masters $tie_master -left 1 -right 1

# With CLOCK_BALANCE set, a round after the repairs evens the branches of
# the core_clk tree (clock_balance.tcl), since the repairs' clock twins are
# what lengthens some of them, and up to clock_balance_rounds rounds follow
# it to repair what the new arrivals change. Its aim for the skew leaves
# room under the 0.6 ns of the clock report. A resized cell may not raise
# the slew at its loads or at its input over clock_balance_slew: a net
# routed again after the search read 0.44 ns where the search had seen
# 0.35 ns, and the slew repair's twin then undid the balance. The same
# round then brings the registers of the east and north port paths within
# clock_port_spread of their mean, under the clock report's 0.25 ns.
set clock_balance [expr {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne "" && $::env(CLOCK_BALANCE)}]
set clock_balance_skew   0.45
set clock_balance_rounds 3
set clock_balance_slew   0.30
set clock_port_spread    0.20
set clock_port_interfaces {
    east {llr_ready} {llr_data* llr_tag* llr_valid}
    snr  {snr_ready} {snr_data* snr_tag* snr_valid}
}
set balance_round        -1
if {$clock_balance} {
    source [file join [file dirname [info script]] clock_balance.tcl]
}

# The kit's and2_0 draws its nitride poly cut so that cells beside it break
# the rule npc.2 (82 markers, all at and2_0 cells, in run
# signoff_third_full). and2_1 has the same outline, pins and function, so it
# takes the place of every and2_0 in the first round, and the repairs may not
# use and2_0.
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
foreach {from to} $npc_swaps {
    set_dont_use [get_lib_cells */$from]
}
proc npc_swap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::npc_swaps [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Master, place and nets of every cell but fill, so that the nets whose pins
# change or move can be found after an edit
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::filler_cells} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

proc electrical_violations {} {
    with_case_lifted {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -max_fanout -violators
        }
    }
    set violators [regexp -all -inline -line {^.*\(VIOLATED\).*$} $text]
    foreach line [lrange $violators 0 9] {
        puts "eco: limit violation: [string trim $line]"
    }
    return [llength $violators]
}

# Every port that switches needs a buffer of its own. Setup repair can move
# a load of the port's buffer onto the port's net (cfg_rst_n, in the layout
# of commit 1df23bd), and an output whose gate stands near its pin gets no
# slew buffer (scan_out[15], run signoff_r12_record), so such a port gets a
# new buffer beside it.
proc unbuffered_ports {} {
    global case_values clock_ports
    set held [dict keys [dict get $case_values func]]
    set buffers {__(buf|clkbuf|inv|clkinv|dly|clkdly|diode)}
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in [concat $held $clock_ports]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set direction [$bterm getIoType]
        foreach iterm [$net getITerms] {
            if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {$direction ni {INPUT OUTPUT}} continue
            if {![regexp $buffers [[[$iterm getInst] getMaster] getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

proc buffer_port {bterm} {
    global port_buffer_master
    set block [ord::get_db_block]
    set net   [$bterm getNet]
    set name  [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] port_buffer_$name]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set output [odb::dbNet_create $block port_buffer_${name}_pin]
        $bterm disconnect
        $bterm connect $output
    } else {
        set output [odb::dbNet_create $block port_buffer_${name}_out]
        foreach iterm [$net getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Clock pins are held to 150 ps at the typical corner, which the leaves'
# 0.20 ns at ss on the placement estimate did not keep on extracted wires
# (155.6 ps at 62 pins, sign-off run of commit 1df23bd). A leaf or gate copy
# whose sinks read more than eco_clock_sink_slew at ss takes the next size,
# and a gate copy that has none gets a twin beside it for its farther half.
proc clock_sink_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

set gate_twins 5000

proc slow_clock_leaves {} {
    global eco_clock_sink_slew clock_gate_pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match core_trunk_leaf_* $name] && ![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        if {[clock_sink_slew $inst] > $eco_clock_sink_slew} {
            lappend found $inst
        }
    }
    return $found
}

proc speed_clock_leaf {inst} {
    global trunk_sizes
    set block  [ord::get_db_block]
    set master [[$inst getMaster] getName]
    foreach sizes $trunk_sizes {
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            return
        }
    }

    # A twin of the largest gate takes the sinks farther from it. Its name
    # marks it as a copy of the same gate.
    set output [$inst findITerm GCLK]
    set sinks  [lmap sink [[$output getNet] getITerms] {expr {[$sink isOutputSignal] ? [continue] : $sink}}]
    if {[llength $sinks] < 2} return
    lassign [$inst getLocation] x y
    set ranked [lsort -integer -index 0 [lmap sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink
    }]]
    regsub {_trunk_[0-9]+$} [$inst getName] {} gate
    while {[$block findInst [set twin_name ${gate}_trunk_[incr ::gate_twins]]] ne "NULL"} {}
    set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
    foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isOutputSignal] || $input_net eq "NULL" || [$input_net isSpecial]} continue
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        [$twin findITerm [[$input getMTerm] getName]] connect $input_net
        $input_net setDoNotTouch $kept
    }
    set net [odb::dbNet_create $block ${twin_name}_clock]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    foreach pair [lrange $ranked [expr {[llength $ranked] / 2}] end] {
        set sink [lindex $pair 1]
        $sink disconnect
        $sink connect $net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
}

# ==============================================================================
# Rounds
# ==============================================================================

# Each round repairs what the extracted wires show, routes the touched nets
# again and extracts afresh. A round's repair can itself lengthen a rerouted
# net, which only the next extraction shows, so the rounds go on until
# nothing is left or the limit is reached.
set round 0
while 1 {
    set drc_report [file join $reports eco_drc_$round.rpt]
    check_routes $drc_report
    set markers    [router_markers $drc_report]
    set setup      [sta::worst_slack -max]
    set hold       [sta::worst_slack -min]
    set electrical [electrical_violations]
    set swaps      [npc_swap_count]
    set ports      [unbuffered_ports]
    set leaves     [slow_clock_leaves]
    puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d limit violations, %d router violations, %d cells to swap, %d ports unbuffered, %d slow clock leaves" \
        $round $setup $hold $electrical $markers $swaps [llength $ports] [llength $leaves]]
    if {($setup >= $eco_setup_floor && $hold >= $eco_hold_floor && !$electrical && !$markers && !$swaps && ![llength $ports] && ![llength $leaves]) || $round == $eco_rounds} {
        if {!$clock_balance} break
        set clock_balance 0
        set balance_round [expr {$round + 1}]
        set eco_rounds [expr {$balance_round + $clock_balance_rounds}]
    }
    incr round

    # Fill and decap make room for the repairs and go in again afterwards
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $filler_cells} {
            odb::dbInst_destroy $inst
        }
    }
    set before [cell_states]

    global_route -start_incremental
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $npc_swaps $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $npc_swaps $master]]
        }
    }
    foreach bterm $ports {
        buffer_port $bterm
        puts "eco: round $round, [$bterm getName] buffered"
    }
    foreach inst $leaves {
        speed_clock_leaf $inst
    }
    if {$round == $balance_round} {
        balance_clock_tree $clock_balance_skew $clock_balance_slew
        balance_port_registers $clock_port_interfaces $clock_port_spread $clock_balance_slew
    } elseif {$electrical} {
        with_case_lifted {repair_limits}
        lassign [repair_clock_slews] upsized split
        puts "eco: round $round, $upsized clock drivers upsized, $split clock nets split"
    }
    if {$setup < $eco_setup_floor} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold < $eco_hold_floor} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    check_placement

    # Nets on a new, removed, moved or resized cell lose their wires, so
    # that the router draws them again
    set after [cell_states]
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach net [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -end_incremental
    puts "eco: round $round, [expr {[dict size $after] - [dict size $before]}] cells added, $rewired nets rewired"

    # The router cures the antennas of the new wires itself
    detailed_route -output_drc [file join $reports eco_route_$round.rpt] \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -verbose 1
    set_placement_padding -masters $tie_master -left 0 -right 0
    filler_placement $filler_cells
    global_connect
    check_placement
    set_placement_padding -masters $tie_master -left 1 -right 1

    # Extraction drops the router's patches from the session, so each round
    # writes its layout first
    check_antennas -report_file [file join $reports eco_antennas.rpt]
    write_stage 7_eco
    write_verilog [file join $folder 7_eco.v]
    foreach {corner rules} [list slow [flow_input RC_RULES_MAX] fast [flow_input RC_RULES_MIN]] {
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        write_spef [file join $folder 7_eco_$corner.spef]
    }
    read_stage_parasitics 7_eco
}

# ==============================================================================
# Output without a round
# ==============================================================================

# The routed stage needed nothing, so its layout, wires and parasitics stand
if {!$round} {
    check_antennas -report_file [file join $reports eco_antennas.rpt]
    write_stage 7_eco
    write_verilog [file join $folder 7_eco.v]
    foreach corner {slow fast} {
        file copy -force [file join $folder 6_final_$corner.spef] [file join $folder 7_eco_$corner.spef]
    }
}
