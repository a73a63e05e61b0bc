# ------------------------------------------------------------------------------
# clock_offset.tcl : clock offset and port timing at the pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_timing.tcl]

set failures {}

# The constraints reserve the chip's allowed offset on the crossing paths.
# Without it, the slack of a crossing is the offset that the layout allows.
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
}

# ==============================================================================
# Worst crossing path
# ==============================================================================

# Worst register-to-register check from one clock to the other. Paths under a
# maximum delay (scan data pins behind lockup latches), from input ports and
# to output ports are left out, since an offset of the clock pins does not
# move them.
set path_search_depth 500

proc worst_crossing {from to side} {
    global path_search_depth
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count $path_search_depth -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {![$end is_check] || [$end is_path_delay] || [$end is_output_delay]} continue
        set points [$end points]
        set start [[lindex $points 0] pin]
        if {[$start is_top_level_port]} continue
        set sram ""
        foreach point $points {
            set pin [$point pin]
            if {[$pin is_top_level_port]} continue
            if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
                set sram [get_full_name [$pin instance]]
                break
            }
        }
        return [list [expr {[$end slack] * 1e9}] [get_full_name $start] \
            [get_full_name [[lindex $points end] pin]] $sram]
    }
    error "$from to $to: no $side register path among the first $path_search_depth ends"
}

set crossings {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach {side check} {max setup min hold} {
        dict set crossings $from,$to,$check [worst_crossing $from $to $side]
    }
}

# ==============================================================================
# Table
# ==============================================================================

report_line [format "%-18s %-6s %8s  %s" direction check slack path]
report_line [string repeat - 78]
set sram_paths {}
dict for {key found} $crossings {
    lassign [split $key ,] from to check
    lassign $found slack start end sram
    report_line [format "%-18s %-6s %8.3f  %s" "$from to $to" $check $slack $start]
    report_line [format "%-18s %-6s %8s  to %s" "" "" "" $end]
    if {$sram ne ""} {
        lappend sram_paths "$from to $to $check passes $sram"
    }
}
report_line ""

# cfg_clk later at its pin delays launch into core_clk and capture from it
set late  [expr {min([lindex [dict get $crossings cfg_clk,core_clk,setup] 0], \
                     [lindex [dict get $crossings core_clk,cfg_clk,hold] 0])}]
set early [expr {min([lindex [dict get $crossings cfg_clk,core_clk,hold] 0], \
                     [lindex [dict get $crossings core_clk,cfg_clk,setup] 0])}]

report_line "allowed offset of the cfg_clk pin's edge against the core_clk pin's edge"
report_line [format "  %-30s %8.3f ns" "cfg_clk later, at most" $late]
report_line [format "  %-30s %8.3f ns" "cfg_clk earlier, at most" $early]
foreach note $sram_paths {
    report_line "  estimate: $note, whose view is typical only"
}

# Offsets that the chip may use (integration notes, section 4.2)
set late_budget  0.25
set early_budget 0.15
if {$late < $late_budget} {
    lappend failures [format "cfg_clk may come at most %.3f ns later than core_clk, %.2f ns needed" \
        $late $late_budget]
}
if {$early < $early_budget} {
    lappend failures [format "cfg_clk may come at most %.3f ns earlier than core_clk, %.2f ns needed" \
        $early $early_budget]
}
report_line ""

# ==============================================================================
# Port timing at the pins
# ==============================================================================

# The same figures as a timing model's arcs, counted from the clock's edge at
# its pin, with the uncertainty and derates of the constraints. The edge at
# the pin is taken at the input of the first tree cell, since the port itself
# carries the ideal edge and the driving cell's delay sits on the net.
proc edge_at_pin {clock side} {
    set inputs [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
    if {[llength $inputs] != 1} {
        error "$clock: [llength $inputs] cells on the pin's net, one expected"
    }
    return [get_property [lindex $inputs 0] arrival_${side}_rise]
}

proc checked_end {ends route} {
    foreach end $ends {
        if {([$end is_check] || [$end is_output_delay]) && ![$end is_path_delay]} {
            return $end
        }
    }
    error "$route: no checked path"
}

# Setup (max) or hold (min) requirement at an input pin against the
# capturing clock's edge at its pin
proc input_at_pin {port side} {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [checked_end $ends "$name $side"]
    set points [$end points]
    if {[get_full_name [[lindex $points 0] pin]] ne $name} {
        error "$name: the $side path does not start at the pin"
    }
    set path_delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
    set bound [expr {([$end required] - $path_delay) * 1e9}]
    set clock [get_name [$end target_clk]]
    set edge [expr {[$end target_clk_time] * 1e9}]
    if {$side eq "max"} {
        return [list [expr {$edge + [edge_at_pin $clock min] - $bound}] $clock]
    }
    return [list [expr {$bound - $edge - [edge_at_pin $clock max]}] $clock]
}

# Latest (max) or earliest (min) clock-to-output delay from the launching
# clock's edge at its pin
proc output_at_pin {port side} {
    set name [get_full_name $port]
    set end [checked_end [find_timing_paths -to $port -path_delay $side -group_path_count 5 \
        -endpoint_path_count 1] "$name $side"]
    if {![$end is_output_delay]} {
        error "$name: the $side path ends in no output delay"
    }
    set clock [get_name [$end target_clk]]
    if {[get_name [$end source_clk]] ne $clock} {
        error "$name: launched by [get_name [$end source_clk]], captured by $clock"
    }
    set launch [expr {[$end target_clk_time] * 1e9}]
    if {$side eq "max"} {
        set launch [expr {$launch - [[$end target_clk] period] * 1e9}]
    }
    set arrival [expr {[[lindex [$end points] end] arrival] * 1e9}]
    return [list [expr {$arrival - $launch - [edge_at_pin $clock $side]}] $clock]
}

# Worst value of one figure over the ports of a group: the largest, or the
# smallest for the earliest output
proc worst_over {ports figure side pick} {
    set worst {}
    set missing {}
    foreach port $ports {
        set found [$figure $port $side]
        if {![llength $found]} {
            lappend missing [get_full_name $port]
            continue
        }
        lassign $found value clock
        if {![llength $worst] || ($pick eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
            set worst [list $value [get_full_name $port] $clock]
        }
    }
    return [list $worst $missing]
}

set interfaces {
    east   {llr_ready}
           {llr_data* llr_tag* llr_valid}
    snr    {snr_ready}
           {snr_data* snr_tag* snr_valid}
    axi    {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
           {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}
}

foreach clock {core_clk cfg_clk} {
    report_line [format "%s edge at the pin %.3f early, %.3f late" $clock [edge_at_pin $clock min] [edge_at_pin $clock max]]
}
report_line ""
report_line [format "%-10s %-26s %8s  %-9s %s" interface figure value clock "worst pin"]
report_line [string repeat - 78]
foreach {name inputs outputs} $interfaces {
    set rows [list \
        "input setup"          [worst_over [get_ports $inputs]  input_at_pin  max max] \
        "input hold"           [worst_over [get_ports $inputs]  input_at_pin  min max] \
        "clock to output, max" [worst_over [get_ports $outputs] output_at_pin max max] \
        "clock to output, min" [worst_over [get_ports $outputs] output_at_pin min min]]
    set listed {}
    foreach {figure result} $rows {
        lassign $result worst missing
        if {![llength $worst]} {
            lappend failures "$name: no $figure path from any pin"
            continue
        }
        lassign $worst value pin clock
        report_line [format "%-10s %-26s %8.3f  %-9s %s" $name $figure $value $clock $pin]
        set missing [lmap pin $missing {expr {$pin in $listed ? [continue] : $pin}}]
        if {[llength $missing]} {
            report_line [format "%-10s %-26s %8s  %-9s no path: %s" "" "" "" "" [join $missing " "]]
            lappend listed {*}$missing
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

set heading [join [list \
    "Clock offset report, corner $corner, [file tail $layout], parasitics $parasitics" \
    "Times in ns. Slacks are the worst register-to-register paths between the" \
    "two clocks, with the setup and hold uncertainty of the constraints. The" \
    "allowed offset is the slack that an offset of one clock pin would use up." \
    "Port figures count from the clock's edge at its pin, as a timing model's" \
    "arcs do: setup and hold that an input needs, and clock to output."] "\n"]
write_report $heading $failures
if {[llength $failures]} {
    exit 1
}
