# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, with lockup latches
# ------------------------------------------------------------------------------

namespace eval scan {
    variable roots {}
}

# ==============================================================================
# Netlist queries
# ==============================================================================

proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Root of a clock pin's net and whether the pin sees it inverted: clock
# gates, buffers and inverters are followed back to a mux or a port
proc scan::clock_root {net} {
    variable roots
    set key [$net getName]
    if {[dict exists $roots $key]} {
        return [dict get $roots $key]
    }
    set found [list "port:[$net getName]" 0]
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp)_} $master]} {
            set found [clock_root [pin_net $inst CLK]]
        } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master]} {
            set found [clock_root [pin_net $inst A]]
        } elseif {[regexp {__(clk)?inv} $master]} {
            lassign [clock_root [pin_net $inst A]] root inverted
            set found [list $root [expr {!$inverted}]]
        } else {
            set found [list [$inst getName] 0]
        }
    }
    dict set roots $key $found
    return $found
}

proc scan::is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc scan::clock_pin {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no clock pin"
}

# ==============================================================================
# Flops
# ==============================================================================

# One record per scan flop: name x y root falling first_stage
proc scan::flops {} {
    set records {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock_iterm [clock_pin $inst]
        set net [$clock_iterm getNet]
        if {$net eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        lassign [clock_root $net] root inverted
        set falling [expr {([[$clock_iterm getMTerm] getName] eq "CLK_N") != $inverted}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend records [list $inst $x $y $root $falling [first_stage $inst $root]]
    }
    return $records
}

# A synchronizer's first stage: its data comes from a tie cell or from a
# flop of another clock root
proc scan::first_stage {inst root} {
    set net [pin_net $inst D]
    if {$net eq "NULL"} {
        return 0
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        return 0
    }
    set source [$iterm getInst]
    set master [[$source getMaster] getName]
    if {[string match *conb* $master]} {
        return 1
    }
    if {[is_scan_flop $source] || [regexp {__df} $master]} {
        set source_net [[clock_pin $source] getNet]
        if {$source_net ne "NULL" && [lindex [clock_root $source_net] 0] ne $root} {
            return 1
        }
    }
    return 0
}

# ==============================================================================
# Order
# ==============================================================================

# Boustrophedon over vertical stripes, west to east
proc scan::serpentine {records stripe} {
    set keyed {}
    foreach record $records {
        lassign $record inst x y
        set column [expr {$x / $stripe}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $record]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}

# Falling-edge flops, then rising-edge ones, each by location
proc scan::domain_order {members stripe} {
    set falling [lsearch -all -inline -index 4 $members 1]
    set rising  [lsearch -all -inline -index 4 $members 0]
    return [concat [serpentine $falling $stripe] [serpentine $rising $stripe]]
}

# Chains of equal length. The clock with the most flops fills the tail of
# every chain, so each scan output leaves a flop of that clock. Flops of the
# other clocks, west to east, go ahead of it in up to half of each chain.
proc scan::chains {records count stripe} {
    set by_root {}
    foreach record $records {
        dict lappend by_root [lindex $record 3] $record
    }
    set ranked {}
    dict for {root members} $by_root {
        set sum 0
        foreach record $members {
            incr sum [lindex $record 1]
        }
        lappend ranked [list [llength $members] [expr {$sum / [llength $members]}] $root]
    }
    set main [lindex [lsort -integer -decreasing -index 0 $ranked] 0 2]

    set minor {}
    foreach item [lsort -integer -index 1 $ranked] {
        set root [lindex $item 2]
        if {$root ne $main} {
            lappend minor {*}[domain_order [dict get $by_root $root] $stripe]
        }
    }
    set major [domain_order [dict get $by_root $main] $stripe]
    if {[llength [lsearch -all -index 4 $major 1]]} {
        error "scan: falling-edge flops on $main, which fills the chain tails"
    }

    set total [llength $records]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set quota [expr {(($chain + 1) * $total) / $count - ($chain * $total) / $count}]
        set share [expr {min([llength $minor], $quota / 2)}]
        set piece [lrange $minor 0 [expr {$share - 1}]]
        set minor [lrange $minor $share end]
        lappend piece {*}[lrange $major 0 [expr {$quota - $share - 1}]]
        set major [lrange $major [expr {$quota - $share}] end]
        lappend chains [order_piece $piece $chain]
    }
    if {[llength $minor] || [llength $major]} {
        error "scan: [expr {[llength $minor] + [llength $major]}] flops left over"
    }
    return $chains
}

# Falling-edge flops first, and no chain ending on a synchronizer's first stage
proc scan::order_piece {piece chain} {
    set falling [lsearch -all -inline -index 4 $piece 1]
    set rising  [lsearch -all -inline -index 4 $piece 0]
    if {[llength [lsort -unique [lmap record $falling {lindex $record 3}]]] > 1} {
        error "scan: chain $chain would hold falling-edge flops of several clocks"
    }
    set piece [concat $falling $rising]

    set last [expr {[llength $piece] - 1}]
    if {[lindex $piece $last 5]} {
        set root [lindex $piece $last 3]
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![lindex $piece $index 5] && [lindex $piece $index 3] eq $root} break
        }
        if {$index < 0} {
            error "scan: chain $chain ends on synchronizer first stages only"
        }
        set swap [lindex $piece $index]
        lset piece $index [lindex $piece $last]
        lset piece $last $swap
    }
    return $piece
}

# ==============================================================================
# Stitch
# ==============================================================================

proc scan::output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan::lockup {previous lockup_master serial} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $lockup_master]
    set latch  [odb::dbInst_create $block $master "scan_lockup_$serial"]
    [$latch findITerm D] connect [output_net $previous]
    [$latch findITerm GATE_N] connect [[clock_pin $previous] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${serial}_q"]
    [$latch findITerm Q] connect $net
    set box [$previous getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    return $net
}

# The scan output port leaves its tie cell for the chain's last flop
proc scan::drive_port {port net} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old eq "NULL"} return
    set loads 0
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }

    # A tie net that synthesis shared with the port keeps its other loads.
    # It gives the port's name up, or the netlist writer renames it and the
    # parasitics no longer match the netlist.
    if {$loads > 0 && [$old getName] eq [$port getName]} {
        $old rename "[string map {[ _ ] {}} [$old getName]]_tie"
    }
    if {$loads > 0 || [llength [$old getBTerms]] > 0} return
    set tie [driver $old]
    odb::dbNet_destroy $old
    if {$tie eq "NULL"} return
    set inst [$tie getInst]
    if {![string match *conb* [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
}

# Each scan output is the chain's last bit gated by scan_en, so that it
# stays low in functional operation, as the RTL ties it
proc scan::output_gate {net chain last} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "scan: scan_en drives no net"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    set box [$last getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    return $gated
}

proc scan::stitch {chains lockup_master} {
    set block [ord::get_db_block]
    set lockups 0
    set report {}
    set chain 0
    foreach piece $chains {
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $in_net
        }

        set net $in_net
        set previous ""
        set chain_lockups 0
        foreach record $piece {
            lassign $record inst x y root falling
            if {$previous ne "" && [lindex $previous 3] ne $root} {
                set net [lockup [lindex $previous 0] $lockup_master $lockups]
                incr lockups
                incr chain_lockups
            }
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
            set previous $record
        }
        drive_port $scan_out [output_gate $net $chain [lindex $piece end 0]]
        lappend report [list $chain [llength $piece] $chain_lockups \
            [[lindex $piece 0 0] getName] [[lindex $piece end 0] getName]]
        incr chain
    }
    return $report
}
