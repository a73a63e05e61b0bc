# ------------------------------------------------------------------------------
# clock_balance.tcl : speeds the latest branches of the core_clk tree on a
# routed layout
# ------------------------------------------------------------------------------
#
# The tree builder evens its branches partly with weak inverters (clkinv_4)
# high in the tree, and the slew repair's twins stand beside their originals,
# so that their wires reach far. Some branches then end 0.2 to 0.4 ns after
# the rest, or before it, and they set the insertion, the skew and the spread
# of the port registers. This step walks up from the latest sink and tries,
# at each stage of its path, the next larger inverter of the tree's list;
# then up from the earliest sink, the next smaller inverter or clock gate.
# A change is kept only where the timer, on the extracted wires of the
# stage, shows the tree's latest arrival or its skew falling and neither
# rising. Resizing leaves the wires as they are, so the extraction stays
# valid for the search; the eco stage then routes the resized cells again,
# extracts afresh, and its rounds repair what the new arrivals change.

# Late arrival of a clock pin's active edge over the scenes of the current
# mode
proc balance_pin_arrival {pin} {
    set transition [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
    return [get_property $pin arrival_max_$transition]
}

# Clock pins of core_clk's sinks: register clock pins and the SRAMs' clock
# pins, which the timer may not count as registers
proc balance_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach pin_name {clk0 clk1} {
            set pin [get_pins -quiet [$inst getName]/$pin_name]
            if {[llength $pin] == 1} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

# Driver instance of the net on an instance's pin, or "" at a port or an
# undriven net
proc balance_driver {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

# Tree cells from a sink up to the clock mux, nearest the sink first: the
# tree's inverters and the clock gates, through which the walk goes on
proc balance_path {sink_name} {
    global cts_buffers clock_gate_pattern
    set block [ord::get_db_block]
    set pin   [get_pins $sink_name]
    set inst  [$block findInst [get_full_name [get_property $pin instance]]]
    set path  {}
    set driver [balance_driver $inst [get_property $pin lib_pin_name]]
    while {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {$master in $cts_buffers} {
            lappend path $driver
            set driver [balance_driver $driver A]
        } elseif {[string match $clock_gate_pattern $master]} {
            lappend path $driver
            set driver [balance_driver $driver CLK]
        } else {
            break
        }
    }
    return $path
}

# Sinks below each tree cell, by name
proc balance_branches {sinks} {
    set branches {}
    dict for {name pin} $sinks {
        foreach node [balance_path $name] {
            dict lappend branches [$node getName] $name
        }
    }
    return $branches
}

proc balance_range {names sinks} {
    set arrivals [lmap name $names {balance_pin_arrival [dict get $sinks $name]}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Sizes of the clock gates, smallest first
set balance_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# Largest slew at the loads of a tree cell's output
proc balance_output_slew {node} {
    set worst 0.0
    set output ""
    foreach iterm [$node getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        return $worst
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach transition {rise fall} {
            set worst [expr {max($worst, [get_property $pin slew_max_$transition])}]
        }
    }
    return $worst
}

# One change at a tree cell: the next larger size (faster) or the next
# smaller one (slower). It is kept
# where the tree's latest arrival or its skew falls and neither rises, and
# the slew at the loads of the cell and of its driver doesn't rise over
# max_slew.
# Returns a
# description of the change kept, or "".
proc balance_try {node direction now sinks branches_name max_slew} {
    global cts_buffers balance_gate_sizes
    upvar 1 $branches_name branches
    set node_name   [$node getName]
    set master_name [[$node getMaster] getName]
    if {[$node isDoNotTouch]} {
        return ""
    }
    set sizes $cts_buffers
    set index [lsearch -exact $sizes $master_name]
    if {$index < 0} {
        set sizes $balance_gate_sizes
        set index [lsearch -exact $sizes $master_name]
        if {$index == [llength $sizes] - 1 && $direction eq "faster"} {
            return ""
        }
    }
    if {$index < 0 || ($direction eq "slower" && $index == 0)} {
        return ""
    }
    # The branch of the stage above is judged, since the input of the
    # changed cell loads that stage for the neighbours too
    set parent [balance_driver $node [expr {[$node findITerm A] ne "NULL" ? "A" : "CLK"}]]
    set judged [expr {$parent ne "" && [dict exists $branches [$parent getName]] ?
        [dict get $branches [$parent getName]] : [dict get $branches $node_name]}]
    set tree_low  [tcl::mathfunc::min {*}[dict values $now]]
    set tree_high [tcl::mathfunc::max {*}[dict values $now]]
    set others $now
    foreach name $judged {
        dict unset others $name
    }
    set values [dict values $others]
    set others_low  [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : Inf}]
    set others_high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : -Inf}]

    set change [lindex $sizes [expr {$direction eq "slower" ? $index - 1 : $index + 1}]]
    if {$change eq ""} {
        return ""
    }
    set node_slew   [balance_output_slew $node]
    set parent_slew [expr {$parent ne "" ? [balance_output_slew $parent] : 0.0}]
    $node swapMaster [[ord::get_db] findMaster $change]
    lassign [balance_range $judged $sinks] new_low new_high
    set new_tree_low  [expr {min($others_low, $new_low)}]
    set new_tree_high [expr {max($others_high, $new_high)}]
    set old_skew [expr {$tree_high - $tree_low}]
    set new_skew [expr {$new_tree_high - $new_tree_low}]
    set better [expr {($new_tree_high <= $tree_high && $new_skew < $old_skew - 0.002) ||
                      ($new_tree_high < $tree_high - 0.002 && $new_skew <= $old_skew)}]
    # Slew at the loads of the changed cell and of the stage that drives it
    # may not rise over max_slew
    if {$better && [balance_output_slew $node] > max($max_slew, $node_slew)} {
        set better 0
    }
    if {$better && $parent ne "" && [balance_output_slew $parent] > max($max_slew, $parent_slew)} {
        set better 0
    }
    if {$better} {
        return [format "%s (%s): %s, tree %.3f to %.3f ns, skew %.3f -> %.3f ns, slew %.3f at its loads, %.3f at its input" \
            $node_name $master_name $change $new_tree_low $new_tree_high $old_skew $new_skew \
            [balance_output_slew $node] [expr {$parent ne "" ? [balance_output_slew $parent] : 0.0}]]
    }
    $node swapMaster [[ord::get_db] findMaster $master_name]
    return ""
}

# The search: the latest sink's path is tried first, from the root side,
# then the earliest sink's. It ends when neither yields a change, or when the
# latest sink arrives within spread of the median and the skew is within
# max_skew. Returns the number of changes kept.
proc balance_clock_tree {max_skew max_slew {spread 0.1} {max_changes 60}} {
    set sinks    [balance_sinks]
    set branches [balance_branches $sinks]
    set arrivals [lsort -real [lmap pin [dict values $sinks] {balance_pin_arrival $pin}]]
    set median   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "clock balance: %d sinks, earliest %.3f, median %.3f, latest %.3f ns" \
        [dict size $sinks] [lindex $arrivals 0] $median [lindex $arrivals end]]

    set changes 0
    while {$changes < $max_changes} {
        set now {}
        dict for {name pin} $sinks {
            dict set now $name [balance_pin_arrival $pin]
        }
        set ranked [lsort -real -stride 2 -index 1 $now]
        lassign [lrange $ranked 0 1] early_name early
        lassign [lrange $ranked end-1 end] late_name late
        if {$late <= $median + $spread && $late - $early <= $max_skew} break

        set kept ""
        foreach node [lreverse [balance_path $late_name]] {
            set kept [balance_try $node faster $now $sinks branches $max_slew]
            if {$kept ne ""} break
        }
        if {$kept eq ""} {
            foreach node [lreverse [balance_path $early_name]] {
                set kept [balance_try $node slower $now $sinks branches $max_slew]
                if {$kept ne ""} break
            }
        }
        if {$kept eq ""} break
        incr changes
        puts "clock balance: $kept"
    }

    set arrivals [lsort -real [lmap pin [dict values $sinks] {balance_pin_arrival $pin}]]
    puts [format "clock balance: %d changes, earliest %.3f, median %.3f, latest %.3f ns" \
        $changes [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]]
    return $changes
}

# ==============================================================================
# Port registers
# ==============================================================================

# Clock pins of the registers behind an interface's inputs and ahead of its
# outputs, among the tree's sinks
proc balance_port_sinks {inputs outputs sinks} {
    set names {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
        set inst [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            set name [get_full_name $clock_pin]
            if {[dict exists $sinks $name]} {
                dict set names $name 1
            }
        }
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[get_property $pin is_register_clock] && [dict exists $sinks $name]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

# Largest distance of a set's arrivals from their mean
proc balance_spread {names now} {
    set arrivals [lmap name $names {dict get $now $name}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    return [list $spread $mean]
}

# Clock buffers that may delay a single early port register, smallest first
set balance_port_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# An early port register whose tree cells can take no smaller size, such as
# a leaf of the smallest inverter, gets a clock buffer of its own ahead of
# its clock pin. The size that brings the interface's spread lowest is kept
# if the spread falls and the tree's latest arrival and skew don't rise.
proc balance_port_delay {outlier names sinks now interface spread tree_high tree_low} {
    global balance_port_delay_cells
    set block  [ord::get_db_block]
    set pin    [dict get $sinks $outlier]
    set inst   [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm  [$inst findITerm [get_property $pin lib_pin_name]]
    set source [$iterm getNet]
    set best ""
    set best_spread $spread
    foreach cell $balance_port_delay_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name port_clock_delay -net_name port_clock_delayed]
        set buffer [$block findInst [get_full_name $buffer]]
        set trial $now
        dict set trial $outlier [balance_pin_arrival $pin]
        set new_spread [lindex [balance_spread $names $trial] 0]
        set new_low  [tcl::mathfunc::min {*}[dict values $trial]]
        set new_high [tcl::mathfunc::max {*}[dict values $trial]]
        set delayed_net [$iterm getNet]
        if {$new_spread < $best_spread - 0.002 && $new_high <= $tree_high + 0.001 &&
                $new_high - $new_low <= $tree_high - $tree_low + 0.001} {
            set best $cell
            set best_spread $new_spread
        }
        $iterm disconnect
        $iterm connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed_net
    }
    if {$best eq ""} {
        return ""
    }
    insert_buffer -buffer_cell $best -load_pins [list $pin] \
        -buffer_name port_clock_delay -net_name port_clock_delayed
    return [format "%s: %s ahead of its clock pin for %s, spread %.3f -> %.3f ns" \
        $outlier $best $interface $spread $best_spread]
}

# The registers of each interface's port paths must stay within 0.25 ns of
# their mean arrival (clock report), which the search above does not aim
# at, since an outlying port register is rarely the tree's earliest or
# latest sink. The outlier's path is tried from the sink side, a smaller
# size for an early register and a larger one for a late one. A change is
# kept where the interface's spread falls while the tree's latest arrival
# and its skew don't rise, and the slew at the loads of the cell and of its
# driver doesn't rise over max_slew. Returns the number of changes kept.
proc balance_port_registers {interfaces target max_slew {max_changes 20}} {
    global cts_buffers balance_gate_sizes
    set sinks    [balance_sinks]
    set branches [balance_branches $sinks]
    set sets {}
    foreach {name inputs outputs} $interfaces {
        set names [balance_port_sinks $inputs $outputs $sinks]
        if {[llength $names]} {
            dict set sets $name $names
        }
    }

    set changes 0
    set tried {}
    while {$changes < $max_changes} {
        set now {}
        dict for {name pin} $sinks {
            dict set now $name [balance_pin_arrival $pin]
        }
        set tree_low  [tcl::mathfunc::min {*}[dict values $now]]
        set tree_high [tcl::mathfunc::max {*}[dict values $now]]

        # Interface furthest over the target, and its outlier
        set worst ""
        set worst_spread $target
        dict for {name names} $sets {
            lassign [balance_spread $names $now] spread mean
            puts [format "port balance: %s, %d registers, mean %.3f, spread %.3f ns" \
                $name [llength $names] $mean $spread]
            if {$spread > $worst_spread} {
                set worst $name
                set worst_spread $spread
                set worst_mean $mean
            }
        }
        if {$worst eq ""} break
        set names [dict get $sets $worst]
        set outlier [lindex $names 0]
        foreach name $names {
            if {abs([dict get $now $name] - $worst_mean) > abs([dict get $now $outlier] - $worst_mean)} {
                set outlier $name
            }
        }
        set direction [expr {[dict get $now $outlier] < $worst_mean ? "slower" : "faster"}]

        set kept ""
        foreach node [balance_path $outlier] {
            set node_name [$node getName]
            if {[dict exists $tried $node_name] || [$node isDoNotTouch]} continue
            set master_name [[$node getMaster] getName]
            set sizes $cts_buffers
            if {[set index [lsearch -exact $sizes $master_name]] < 0} {
                set sizes $balance_gate_sizes
                set index [lsearch -exact $sizes $master_name]
            }
            set step [expr {$direction eq "slower" ? -1 : 1}]
            if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $sizes]} continue
            set change [lindex $sizes [expr {$index + $step}]]

            set parent [balance_driver $node [expr {[$node findITerm A] ne "NULL" ? "A" : "CLK"}]]
            set judged [expr {$parent ne "" && [dict exists $branches [$parent getName]] ?
                [dict get $branches [$parent getName]] : [dict get $branches $node_name]}]
            set node_slew   [balance_output_slew $node]
            set parent_slew [expr {$parent ne "" ? [balance_output_slew $parent] : 0.0}]
            $node swapMaster [[ord::get_db] findMaster $change]

            set trial $now
            foreach name $judged {
                dict set trial $name [balance_pin_arrival [dict get $sinks $name]]
            }
            set new_low  [tcl::mathfunc::min {*}[dict values $trial]]
            set new_high [tcl::mathfunc::max {*}[dict values $trial]]
            set new_spread [lindex [balance_spread $names $trial] 0]
            set better [expr {$new_spread < $worst_spread - 0.002 && $new_high <= $tree_high + 0.001 &&
                              $new_high - $new_low <= $tree_high - $tree_low + 0.001}]
            if {$better && [balance_output_slew $node] > max($max_slew, $node_slew)} {
                set better 0
            }
            if {$better && $parent ne "" && [balance_output_slew $parent] > max($max_slew, $parent_slew)} {
                set better 0
            }
            if {$better} {
                set kept [format "%s (%s): %s for %s, spread %.3f -> %.3f ns, tree %.3f to %.3f ns" \
                    $node_name $master_name $change $worst $worst_spread $new_spread $new_low $new_high]
                break
            }
            $node swapMaster [[ord::get_db] findMaster $master_name]
            dict set tried $node_name 1
        }
        if {$kept eq "" && $direction eq "slower"} {
            set kept [balance_port_delay $outlier $names $sinks $now $worst $worst_spread $tree_high $tree_low]
        }
        if {$kept eq ""} {
            puts [format "port balance: %s spread %.3f ns, no change kept at %s" $worst $worst_spread $outlier]
            break
        }
        incr changes
        puts "port balance: $kept"
    }
    return $changes
}
