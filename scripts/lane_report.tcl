# ------------------------------------------------------------------------------
# lane_report.tcl : receive lane slack and pin-to-flop offset
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_timing.tcl]

set offset_low  -1.0
set offset_high  0.7

set failures {}

# Lanes in the order of the symbol's bits on the pins
set lanes {}
foreach bus {rx_i rx_q} {
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend lanes "$bus\[$bit\]"
    }
}
lappend lanes rx_valid rx_start {rx_tag[0]} {rx_tag[1]}

# ==============================================================================
# Paths of one lane
# ==============================================================================

# Worst slack, data delay and clock insertion (ns) from the pin to one
# capture flop, over a rise and a fall at its D. The data delay is the longer
# of the two for max and the shorter for min.
proc lane_path {port data_pin side} {
    set route "[get_full_name $port] to [get_full_name $data_pin]"
    set slacks {}
    set delays {}
    set clocks {}
    foreach transition {-rise_to -fall_to} {
        set ends [find_timing_paths -from $port $transition $data_pin -path_delay $side]
        if {[llength $ends] != 1} {
            error "$route: no $side path ($transition)"
        }
        set end [lindex $ends 0]
        if {![$end is_check]} {
            error "$route: the $side path is not checked"
        }
        set points [$end points]
        if {[get_full_name [[lindex $points 0] pin]] ne [get_full_name $port]} {
            error "$route: the path does not start at the pin"
        }
        lappend slacks [expr {[$end slack] * 1e9}]
        lappend delays [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e9}]
        lappend clocks [expr {[$end target_clk_delay] * 1e9}]
    }
    set pick [expr {$side eq "max" ? "max" : "min"}]
    set clock_pick [expr {$side eq "max" ? "min" : "max"}]
    return [list [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::$pick {*}$delays] \
        [tcl::mathfunc::$clock_pick {*}$clocks]]
}

# ==============================================================================
# Table
# ==============================================================================

set header [format "%-12s %-5s %7s %7s %9s %9s %9s %9s %8s %8s" \
    lane edge setup hold "data max" "data min" "clk early" "clk late" "off max" "off min"]
report_line $header
report_line [string repeat - [string length $header]]

set worst_high ""
set worst_low  ""
foreach lane $lanes {
    set port [get_ports $lane]
    if {[llength $port] != 1} {
        lappend failures "$lane: no such port"
        continue
    }

    set captures {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set inst [get_property $pin instance]
        if {![string match u_rx_capture.* [get_full_name $inst]]} continue
        set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
        set edge [expr {[get_property $clock_pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
        dict lappend captures $edge $pin
    }

    foreach edge {rise fall} {
        if {![dict exists $captures $edge] || [llength [dict get $captures $edge]] != 1} {
            lappend failures "$lane: no single $edge-edge capture flop"
            continue
        }
        set data_pin [dict get $captures $edge]
        lassign [lane_path $port $data_pin max] setup delay_max clock_early
        lassign [lane_path $port $data_pin min] hold  delay_min clock_late

        # Late data against the early clock bounds the setup side, early data
        # against the late clock the hold side
        set offset_max [expr {$delay_max - $clock_early}]
        set offset_min [expr {$delay_min - $clock_late}]
        report_line [format "%-12s %-5s %7.3f %7.3f %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f" \
            $lane $edge $setup $hold $delay_max $delay_min $clock_early $clock_late $offset_max $offset_min]

        if {$worst_high eq "" || $offset_max > [lindex $worst_high 0]} {
            set worst_high [list $offset_max "$lane $edge"]
        }
        if {$worst_low eq "" || $offset_min < [lindex $worst_low 0]} {
            set worst_low [list $offset_min "$lane $edge"]
        }
        if {$setup < 0} {
            lappend failures [format "%s %s: setup slack %.3f ns" $lane $edge $setup]
        }
        if {$hold < 0} {
            lappend failures [format "%s %s: hold slack %.3f ns" $lane $edge $hold]
        }
        if {$offset_max > $offset_high} {
            lappend failures [format "%s %s: offset %+.3f ns is over %+.1f ns" $lane $edge $offset_max $offset_high]
        }
        if {$offset_min < $offset_low} {
            lappend failures [format "%s %s: offset %+.3f ns is under %+.1f ns" $lane $edge $offset_min $offset_low]
        }
    }
}

report_line ""
if {$worst_high ne ""} {
    report_line [format "offset window %+.1f to %+.1f ns, measured %+.3f (%s) to %+.3f (%s)" \
        $offset_low $offset_high [lindex $worst_low 0] [lindex $worst_low 1] \
        [lindex $worst_high 0] [lindex $worst_high 1]]
}

# ==============================================================================
# Verdict
# ==============================================================================

set heading [join [list \
    "Receive lane report, corner $corner, [file tail $layout], parasitics $parasitics" \
    "Times in ns. The data delay runs from the pin to the capture flop's D, the" \
    "clock insertion from the rx_fclk pin to the flop's clock pin. The offset is" \
    "late data less early clock (max) and early data less late clock (min)."] "\n"]
write_report $heading $failures
if {[llength $failures]} {
    exit 1
}
