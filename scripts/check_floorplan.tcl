# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram_lef $::env(SRAM_LEFS) {
    read_lef $sram_lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

# ==============================================================================
# Outline
# ==============================================================================

set outline_aspect    1.6
set outline_tolerance 0.01

set die    [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.2f x %.2f um, %.3f:1, die %.3f mm2" \
    [micron [$die dx]] [micron [$die dy]] $aspect [expr {[micron [$die dx]] * [micron [$die dy]] / 1e6}]]
if {abs($aspect / $outline_aspect - 1.0) > $outline_tolerance} {
    fail [format "outline is %.3f:1, %.1f:1 expected" $aspect $outline_aspect]
}

# ==============================================================================
# Utilization
# ==============================================================================

set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set used 0.0
set macro_area 0.0
set tap_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set utilization [expr {$used / $core_area}]
puts [format "core %.3f mm2: macros %.3f, taps %.3f, other cells %.3f mm2" \
    [expr {$core_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$tap_area / 1e6}] \
    [expr {($used - $macro_area - $tap_area) / 1e6}]]
puts [format "utilization %.3f (cells, taps and macros over %.0f um2 of core)" $utilization $core_area]
if {$utilization > $check_max_utilization} {
    fail [format "utilization %.3f is over %.2f" $utilization $check_max_utilization]
}

# ==============================================================================
# Macros: grid, orientation, channels and keep-outs
# ==============================================================================

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Lowest macro row of each master, for the read-port orientation
set lowest {}
foreach item $boxes {
    lassign $item inst x0 y0
    set master [[$inst getMaster] getName]
    if {![dict exists $lowest $master] || $y0 < [dict get $lowest $master]} {
        dict set lowest $master $y0
    }
}

foreach item $boxes {
    lassign $item inst x0 y0 x1 y1
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]

    if {$x0 % $grid || $y0 % $grid} {
        fail "$name is off the manufacturing grid"
    }
    set top [expr {[micron $y1] - $macro_top_offset}]
    set steps [expr {$top / $macro_top_grid}]
    if {abs($steps - round($steps)) > 0.001} {
        fail [format "%s has its top edge at %.3f um, off the %.1f um grid plus %.1f" $name [micron $y1] $macro_top_grid $macro_top_offset]
    }

    # Bank row R0 reads up and the row above reads down; small macros read down
    if {$master eq $symbol_bank_master && $y0 == [dict get $lowest $master]} {
        set expected R0
    } else {
        set expected MX
    }
    if {$orient ne $expected} {
        fail "$name is $orient, $expected expected"
    }

    # Channel on each face, to the core edge or the facing macro
    set gaps [dict create \
        west  [expr {$x0 - [$core xMin]}] east  [expr {[$core xMax] - $x1}] \
        south [expr {$y0 - [$core yMin]}] north [expr {[$core yMax] - $y1}]]
    foreach other $boxes {
        lassign $other peer px0 py0 px1 py1
        if {$peer eq $inst} continue
        if {$py0 < $y1 && $py1 > $y0} {
            if {$px0 >= $x1} { dict set gaps east  [expr {min([dict get $gaps east],  $px0 - $x1)}] }
            if {$px1 <= $x0} { dict set gaps west  [expr {min([dict get $gaps west],  $x0 - $px1)}] }
        }
        if {$px0 < $x1 && $px1 > $x0} {
            if {$py0 >= $y1} { dict set gaps north [expr {min([dict get $gaps north], $py0 - $y1)}] }
            if {$py1 <= $y0} { dict set gaps south [expr {min([dict get $gaps south], $y0 - $py1)}] }
        }
    }
    dict for {face gap} $gaps {
        if {[micron $gap] < $check_min_channel} {
            fail [format "%s has a %.1f um channel on its %s face" $name [micron $gap] $face]
        }
    }
}

# No standard cell in a keep-out ring
set keepout [expr {round($macro_keepout * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach item $boxes {
        lassign $item macro x0 y0 x1 y1
        if {[$box xMax] > $x0 - $keepout && [$box xMin] < $x1 + $keepout &&
            [$box yMax] > $y0 - $keepout && [$box yMin] < $y1 + $keepout} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# ==============================================================================
# Pins: sides and layers
# ==============================================================================

set die [$block getDieArea]
set rx_positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        rx_fclk -
        rx_i*   -
        rx_q*   -
        rx_valid -
        rx_start -
        rx_tag* { set side west }
        llr_*   { set side east }
        snr_*   -
        s_axi_* { set side north }
        default { set side south }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met1 met2 met3 met4}} {
            fail "$name is on $layer"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                                  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        if {$nearest ne $side} {
            fail "$name is on the $nearest side, $side expected"
        }
        if {$side eq "west"} {
            lappend rx_positions [list $name $y]
        }
        break
    }
}

# The forwarded clock in the middle of its lanes
set ordered [lmap item [lsort -integer -index 1 $rx_positions] {lindex $item 0}]
set middle [expr {([llength $ordered] - 1) / 2.0}]
set place [lsearch $ordered rx_fclk]
if {$place < 0 || abs($place - $middle) > 1} {
    fail "rx_fclk is pin $place of [llength $ordered] on the west side, not in the middle"
}

# ==============================================================================
# Routing layers
# ==============================================================================

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {met5}} {
            fail "signal net [$net getName] has wires on met5"
            break
        }
    }
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Next chain element behind a net: a scan input, a lockup latch, or the port
# behind its scan_en gate. Placement repair may resize a lockup latch or a
# scan_out gate, so masters are compared without their drive strength.
proc chain_next {net} {
    global lockup_master scan_out_gate_master
    set lockup_family [regsub {_[0-9]+$} $lockup_master ""]
    set gate_family   [regsub {_[0-9]+$} $scan_out_gate_master ""]
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$master eq $lockup_family && $pin eq "D"} {
                return [list lockup $inst]
            }
            if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] ||
                ($master eq $gate_family && $pin eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list none ""]
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set flops 0
    set rising_seen 0
    set ending ""
    while {1} {
        lassign [chain_next $net] kind element
        if {$kind eq "port"} {
            set ending $element
            break
        }
        if {$kind eq "none"} {
            fail "chain $chain stops after $flops flops"
            break
        }
        set falling [expr {[$element findITerm CLK_N] ne "NULL"}]
        if {$kind eq "flop"} {
            incr flops
            if {$falling && $rising_seen} {
                fail "chain $chain has the falling-edge flop [$element getName] behind rising-edge flops"
            }
            set rising_seen [expr {$rising_seen || !$falling}]
        }
        set net [[$element findITerm Q] getNet]
        if {$net eq "NULL" || $flops > 1000000} {
            fail "chain $chain breaks at [$element getName]"
            break
        }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $ending"
    }
    lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "chains: $scan_chain_count of $shortest to $longest flops"
if {$shortest == 0 || $longest > $shortest * (1 + $scan_balance_limit)} {
    fail "chains of $shortest to $longest flops are not balanced within [expr {round($scan_balance_limit * 100)}]%"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
