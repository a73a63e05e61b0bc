# ------------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew and port register spread
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_timing.tcl]

set core_insertion_limit 4.0
set core_skew_limit      0.6
set rx_skew_limit        0.5
set port_spread_limit    0.25

set failures {}

# ==============================================================================
# Clock sources of the sinks
# ==============================================================================

# Walks back from a clock net through buffers, inverters and clock gates, and
# tells whether a gate stands on the way. Nets are cached, since the sinks of
# one tree share most of their branches.
set gated_nets {}
proc behind_gate {net} {
    global gated_nets
    set name [$net getName]
    if {[dict exists $gated_nets $name]} {
        return [dict get $gated_nets $name]
    }
    set gated 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set gated 1
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                set gated [behind_gate $input]
            }
        }
    }
    dict set gated_nets $name $gated
    return $gated
}

proc sink_is_gated {pin} {
    set inst  [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "[get_full_name $pin] is not connected"
    }
    return [behind_gate $net]
}

# ==============================================================================
# core_clk: flops, SRAM clock pins and gated branches
# ==============================================================================

# The timer may leave the SRAM clock pins out of its registers, so they are
# added by name
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_names {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach pin_name {clk0 clk1} {
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {[llength $pin] != 1} {
            lappend failures "[$inst getName] has no $pin_name"
            continue
        }
        dict set sinks [get_full_name $pin] $pin
        lappend sram_names [get_full_name $pin]
    }
}

set flop_count    0
set gated_count   0
set latest        ""
set earliest      ""
set sram_arrivals {}
dict for {name pin} $sinks {
    set late [clock_latency $pin max]
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
    }
    if {$name in $sram_names} {
        lappend sram_arrivals $late
    } else {
        incr flop_count
        incr gated_count [sink_is_gated $pin]
    }
}

if {![llength $sram_arrivals] || !$flop_count} {
    error "core_clk: [llength $sram_arrivals] SRAM clock pins and $flop_count flops found"
}
if {!$gated_count} {
    lappend failures "core_clk: no sink found behind a clock gate"
}

# Skew counts the late latency of every sink alike, so OCV does not add to it
set insertion [lindex $latest 0]
set skew      [expr {$insertion - [lindex $earliest 0]}]

report_line "core_clk"
report_line [format "  %-34s %6d" "flop clock pins" $flop_count]
report_line [format "  %-34s %6d" "  of which behind clock gates" $gated_count]
report_line [format "  %-34s %6d" "SRAM clock pins" [llength $sram_arrivals]]
report_line [format "  %-34s %6.3f ns  %s" "insertion, latest sink" $insertion [lindex $latest 1]]
report_line [format "  %-34s %6.3f ns  %s" "earliest sink" [lindex $earliest 0] [lindex $earliest 1]]
report_line [format "  %-34s %6.3f ns" "SRAM clock pins, earliest" [tcl::mathfunc::min {*}$sram_arrivals]]
report_line [format "  %-34s %6.3f ns" "SRAM clock pins, latest" [tcl::mathfunc::max {*}$sram_arrivals]]
report_line [format "  %-34s %6.3f ns  (limit %.2f)" "skew" $skew $core_skew_limit]
report_line ""

if {$insertion > $core_insertion_limit} {
    lappend failures [format "core_clk insertion %.3f ns is over %.1f ns" $insertion $core_insertion_limit]
}
if {$skew > $core_skew_limit} {
    lappend failures [format "core_clk skew %.3f ns is over %.1f ns" $skew $core_skew_limit]
}

# ==============================================================================
# rx_fclk: capture flops
# ==============================================================================

set capture_pins {}
foreach pin [all_registers -clock rx_fclk -edge_triggered -clock_pins] {
    if {[string match u_rx_capture.* [get_full_name $pin]]} {
        lappend capture_pins $pin
    }
}
if {[llength $capture_pins] != 56} {
    lappend failures "rx_fclk: [llength $capture_pins] capture flops found, 56 expected"
}

set capture_late [lmap pin $capture_pins {clock_latency $pin max}]
if {[llength $capture_late]} {
    set rx_first [tcl::mathfunc::min {*}$capture_late]
    set rx_last  [tcl::mathfunc::max {*}$capture_late]
    set rx_skew  [expr {$rx_last - $rx_first}]
    report_line "rx_fclk"
    report_line [format "  %-34s %6d" "capture flops" [llength $capture_pins]]
    report_line [format "  %-34s %6.3f to %.3f ns" "insertion at the capture flops" $rx_first $rx_last]
    report_line [format "  %-34s %6.3f ns  (limit %.2f)" "skew" $rx_skew $rx_skew_limit]
    report_line ""
    if {$rx_skew > $rx_skew_limit} {
        lappend failures [format "rx_fclk skew %.3f ns is over %.1f ns" $rx_skew $rx_skew_limit]
    }
}

# ==============================================================================
# Registers on port paths
# ==============================================================================

# Registers behind the inputs and ahead of the outputs of one interface
proc port_registers {inputs outputs} {
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set inst [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            dict set pins [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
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

report_line "registers on port paths"
report_line [format "  %-10s %9s %9s %9s %9s" interface registers mean earliest latest]
foreach {name inputs outputs} $interfaces {
    set pins [port_registers [get_ports $inputs] [get_ports $outputs]]
    if {![llength $pins]} {
        lappend failures "$name: no registers on its port paths"
        continue
    }
    set late [lmap pin $pins {clock_latency $pin max}]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set first [tcl::mathfunc::min {*}$late]
    set last  [tcl::mathfunc::max {*}$late]
    report_line [format "  %-10s %9d %9.3f %9.3f %9.3f" $name [llength $pins] $mean $first $last]
    set spread [expr {max($last - $mean, $mean - $first)}]
    if {$spread > $port_spread_limit} {
        lappend failures [format "%s: a port register lies %.3f ns from the mean, over %.2f ns" \
            $name $spread $port_spread_limit]
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

write_report "Clock report, corner $corner, [file tail $layout], parasitics $parasitics" $failures
if {[llength $failures]} {
    exit 1
}
