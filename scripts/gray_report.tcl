# ------------------------------------------------------------------------------
# gray_report.tcl : Gray pointer delay and skew to the first stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_timing.tcl]

set failures {}

# Pointer, launch flops, first stage, launch and capture clocks, bounds (ns)
set crossings {
    "write pointer" u_rx_fifo.wptr_gray u_rx_fifo.u_wptr_sync.stage1 rx_fclk  core_clk  9.3 19.2
    "read pointer"  u_rx_fifo.rptr_gray u_rx_fifo.u_rptr_sync.stage1 core_clk rx_fclk  19.7 18.4
    "drop counter"  u_rx_fifo.drop_gray u_rx_fifo.u_drop_sync.stage1 rx_fclk  core_clk 19.2 19.2
}

# ==============================================================================
# Exceptions as read
# ==============================================================================

# A clock group between the two clocks, or a false path on the setup side,
# would remove the bound. The written constraints show every exception as
# the timer holds it.
set written [file join [file dirname [report_input REPORT]] gray_report_$corner.sdc]
write_sdc $written
set handle [open $written r]
set constraints [string map {"\\\n" " "} [read $handle]]
close $handle

set clock_groups {}
set setup_false_paths {}
foreach line [split $constraints "\n"] {
    if {[string match "set_clock_groups *" $line]} {
        lappend clock_groups $line
    }
    if {[string match "set_false_path *" $line] && ![regexp {\s-hold\M} $line]} {
        lappend setup_false_paths $line
    }
}

# ==============================================================================
# Bits of one pointer
# ==============================================================================

proc bit_of {name} {
    if {![regexp {\\?\[([0-9]+)\\?\]} $name -> bit]} {
        error "$name carries no bit index"
    }
    return $bit
}

# Flops of one register, by bit: {bit {clock_pin data_pin}}
proc register_bits {prefix} {
    set bits {}
    foreach inst [get_cells -quiet $prefix*] {
        set name [get_full_name $inst]
        set index [string range $name [string length $prefix] end]
        if {![regexp {^\\?\[[0-9]+\\?\]} $index]} continue
        set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
        set data_pin  [get_pins -quiet [get_full_name $inst]/D]
        if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
            error "$name is no plain flop"
        }
        dict set bits [bit_of $name] [list $clock_pin $data_pin]
    }
    return $bits
}

proc data_arrival {pin side} {
    return [tcl::mathfunc::$side [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
}

# ==============================================================================
# Table
# ==============================================================================

set header [format "%-14s %4s %9s %9s %9s %9s %9s %9s" \
    pointer bit "delay max" "delay min" bound slack "rel late" "rel early"]
report_line $header
report_line [string repeat - [string length $header]]

set summary {}
foreach {name launch_prefix capture_prefix launch_clock capture_clock delay_bound skew_bound} $crossings {
    set launch  [register_bits $launch_prefix]
    set capture [register_bits $capture_prefix]
    if {![dict size $launch] || [lsort -integer [dict keys $launch]] ne [lsort -integer [dict keys $capture]]} {
        lappend failures "$name: launch bits [lsort -integer [dict keys $launch]] and first-stage bits\
            [lsort -integer [dict keys $capture]] do not pair"
        continue
    }

    # Exceptions between the two clocks
    foreach line $clock_groups {
        set groups [regexp -all -inline {\-group\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line]
        set launch_group  -1
        set capture_group -1
        set index 0
        foreach {match members} $groups {
            if {$launch_clock in $members}  { set launch_group $index }
            if {$capture_clock in $members} { set capture_group $index }
            incr index
        }
        if {$launch_group >= 0 && $launch_group != $capture_group} {
            lappend failures "$name: a clock group separates $launch_clock from $capture_clock"
        }
    }

    set late_arrivals  {}
    set early_arrivals {}
    set worst_delay ""
    foreach bit [lsort -integer [dict keys $launch]] {
        lassign [dict get $launch $bit]  launch_clock_pin  launch_data_pin
        lassign [dict get $capture $bit] capture_clock_pin capture_data_pin

        # The bound must stand as a datapath-only maximum delay
        set ends [find_timing_paths -from $launch_clock_pin -to $capture_data_pin -path_delay max]
        if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
            lappend failures "$name bit $bit: no maximum delay bounds the path, or an exception removes it"
            continue
        }
        set end [lindex $ends 0]
        set slack [expr {[$end slack] * 1e9}]

        # Datapath delay from the launch clock pin, clock-to-output included
        set delay_max [expr {[data_arrival $capture_data_pin max] - [clock_arrival $launch_clock_pin max]}]
        set delay_min [expr {[data_arrival $capture_data_pin min] - [clock_arrival $launch_clock_pin min]}]

        # Arrival at the first stage against its own clock, for the skew
        set late  [expr {[data_arrival $capture_data_pin max] - [clock_latency $capture_clock_pin min]}]
        set early [expr {[data_arrival $capture_data_pin min] - [clock_latency $capture_clock_pin max]}]
        lappend late_arrivals  [list $bit $late]
        lappend early_arrivals [list $bit $early]

        report_line [format "%-14s %4d %9.3f %9.3f %9.1f %9.3f %9.3f %9.3f" \
            $name $bit $delay_max $delay_min $delay_bound $slack $late $early]
        if {$worst_delay eq "" || $delay_max > $worst_delay} {
            set worst_delay $delay_max
        }
        if {$delay_max > $delay_bound} {
            lappend failures [format "%s bit %d: delay %.3f ns is over %.1f ns" $name $bit $delay_max $delay_bound]
        }
        if {$slack < 0} {
            lappend failures [format "%s bit %d: maximum delay slack %.3f ns" $name $bit $slack]
        }
    }

    # Skew between two different bits, late arrival of one against the early
    # arrival of the other
    set skew ""
    foreach late_item $late_arrivals {
        foreach early_item $early_arrivals {
            if {[lindex $late_item 0] == [lindex $early_item 0]} continue
            set gap [expr {[lindex $late_item 1] - [lindex $early_item 1]}]
            if {$skew eq "" || $gap > $skew} {
                set skew $gap
            }
        }
    }
    if {$skew eq ""} {
        lappend failures "$name: the skew could not be measured"
        continue
    }
    lappend summary [list $name $worst_delay $delay_bound $skew $skew_bound]
    if {$skew > $skew_bound} {
        lappend failures [format "%s: skew %.3f ns is over %.1f ns" $name $skew $skew_bound]
    }
}

report_line ""
set header [format "%-14s %9s %9s %9s %9s" pointer delay bound skew bound]
report_line $header
report_line [string repeat - [string length $header]]
foreach item $summary {
    report_line [format "%-14s %9.3f %9.1f %9.3f %9.1f" {*}$item]
}
report_line ""
report_line "clock groups as read: [llength $clock_groups]"
report_line "false paths on the setup side as read: [llength $setup_false_paths]"

# ==============================================================================
# Verdict
# ==============================================================================

set heading [join [list \
    "Gray pointer bound report, corner $corner, [file tail $layout], parasitics $parasitics" \
    "Times in ns. The delay runs from the launch flop's clock pin to the first" \
    "synchronizer stage's D. Relative arrivals count from the first stage's own" \
    "clock, and the skew is the late arrival of one bit less the early arrival" \
    "of another."] "\n"]
write_report $heading $failures
if {[llength $failures]} {
    exit 1
}
