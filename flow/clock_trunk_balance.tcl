# ------------------------------------------------------------------------------
# clock_trunk_balance.tcl : evens the branches of the designed core_clk tree
# ------------------------------------------------------------------------------

# Called in the tree stage once the trees are built and the clocks
# propagated. Branches whose
# latest sink ends more than trunk_balance_tolerance before the tree's latest
# are slowed, from the top down. The branch's root cell takes the smaller
# size, or a buffer ahead of it, that brings the branch closest to the
# tree's latest arrival without passing it, while the slews stay within
# trunk_balance_slew, and within trunk_leaf_slew at the sinks, since
# sign-off holds the clock pins to 150 ps at the typical corner. A new buffer changes the nets around it, so their
# wires are estimated again before it is judged.
proc trunk_input {inst} {
    set iterm [$inst findITerm A]
    return [expr {$iterm ne "NULL" ? $iterm : [$inst findITerm CLK]}]
}

proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc trunk_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc trunk_arrival {iterm} {
    return [get_property [trunk_pin $iterm] arrival_max_rise]
}

proc trunk_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set pin [trunk_pin $load]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# Sinks below each cell of the tree, and the cells in order from the root
proc trunk_branches {} {
    global trunk_root_net trunk_sinks_below trunk_order
    set trunk_sinks_below {}
    set trunk_order {}
    set nets [list $trunk_root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set output ""
                if {[regexp {__(clkinv|clkbuf|s?dlclkp|clkdlybuf4s|buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach candidate [$inst getITerms] {
                        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                            set output [$candidate getNet]
                        }
                    }
                }
                if {$output eq "" || [[$iterm getMTerm] getName] ni {A CLK}} {
                    set sink $iterm
                    set driver [trunk_driver $net]
                    while {$driver ne ""} {
                        dict lappend trunk_sinks_below [$driver getName] $sink
                        set up [[trunk_input $driver] getNet]
                        set driver [expr {$up eq "NULL" || $up eq $trunk_root_net ? "" : [trunk_driver $up]}]
                    }
                    continue
                }
                lappend trunk_order $inst
                lappend next $output
            }
        }
        set nets $next
    }
}

proc trunk_latest {inst} {
    global trunk_sinks_below
    set latest -Inf
    foreach sink [dict get $trunk_sinks_below [$inst getName]] {
        set latest [expr {max($latest, [trunk_arrival $sink])}]
    }
    return $latest
}

proc trunk_pad {inst} {
    global block db trunk_pad_master trunk_pads
    set input [trunk_input $inst]
    while {[$block findNet [set name core_trunk_pad_[incr ::trunk_pad_count]]] ne "NULL"} {}
    set pad [odb::dbInst_create $block [$db findMaster $trunk_pad_master] ${name}_cell]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set upstream [$input getNet]
    set kept [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    [$pad findITerm A] connect $upstream
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
    $upstream setDoNotTouch $kept
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend trunk_pads $pad
    return $pad
}

proc trunk_unpad {inst pad} {
    global trunk_pads
    set input [trunk_input $inst]
    set net [$input getNet]
    set upstream [[$pad findITerm A] getNet]
    set kept [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    $input disconnect
    [$pad findITerm A] disconnect
    $input connect $upstream
    $upstream setDoNotTouch $kept
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    set trunk_pads [lrange $trunk_pads 0 end-1]
}

proc trunk_balance {} {
    global trunk_order trunk_sinks_below trunk_balance_tolerance trunk_balance_slew \
        trunk_balance_rounds trunk_sizes trunk_pad_gap trunk_leaves trunk_leaf_slew db
    trunk_branches
    for {set round 1} {$round <= $trunk_balance_rounds} {incr round} {
        set latest [trunk_latest [lindex $trunk_order 0]]
        set settled {}
        set changes 0
        foreach inst $trunk_order {
            set name [$inst getName]
            if {[dict exists $settled $name]} continue
            set gap [expr {$latest - [trunk_latest $inst]}]
            if {$gap <= $trunk_balance_tolerance} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set master [[$inst getMaster] getName]
            set done 0

            # Of a buffer ahead and each smaller size, the one that brings
            # the branch closest to the tree's latest without passing it
            set sizes {}
            foreach list $trunk_sizes {
                if {$master in $list} {
                    set sizes $list
                }
            }
            set best ""
            set best_latest [trunk_latest $inst]
            set slew_limit [expr {$inst in $trunk_leaves ? $trunk_leaf_slew : $trunk_balance_slew}]
            foreach size [lrange $sizes 0 [expr {[lsearch -exact $sizes $master] - 1}]] {
                $inst swapMaster [$db findMaster $size]
                set branch [trunk_latest $inst]
                if {$branch <= $latest && $branch > $best_latest && [trunk_slew $inst] <= $slew_limit} {
                    set best $size
                    set best_latest $branch
                }
            }
            $inst swapMaster [$db findMaster $master]
            if {$gap > $trunk_pad_gap} {
                set pad [trunk_pad $inst]
                estimate_parasitics -placement
                set branch [trunk_latest $inst]
                if {$branch <= $latest && $branch > $best_latest && [trunk_slew $pad] <= $trunk_balance_slew} {
                    set best pad
                    set best_latest $branch
                } else {
                    trunk_unpad $inst $pad
                    estimate_parasitics -placement
                }
            }
            if {$best ne "" && $best ne "pad"} {
                $inst swapMaster [$db findMaster $best]
            }
            set done [expr {$best ne ""}]
            $inst setDoNotTouch $kept
            if {$done} {
                incr changes
                foreach below [dict get $trunk_sinks_below $name] {
                    set driver [trunk_driver [$below getNet]]
                    while {$driver ne "" && ![dict exists $settled [$driver getName]]} {
                        dict set settled [$driver getName] 1
                        set up [[trunk_input $driver] getNet]
                        set driver [expr {$up eq "NULL" || $up eq $::trunk_root_net ? "" : [trunk_driver $up]}]
                    }
                }
            }
        }
        set arrivals [lmap sink [dict get $trunk_sinks_below [[lindex $trunk_order 0] getName]] {trunk_arrival $sink}]
        puts [format "trunk: balance round %d, %d changes, sinks from %.3f to %.3f ns" $round $changes \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {!$changes} break
    }
}
