# ------------------------------------------------------------------------------
# sram_slew_probe.tcl : the SRAM address and mask pins' slew limit, as the
# flow's electrical report holds it, and a deliberately slow edge on one
# ------------------------------------------------------------------------------
#
# On the ECO layout with its extracted wires (STAGE_INPUT, PROBE_STAGE):
# 1. every SRAM address and mask pin must carry a slew limit of 0.5 ns from
#    the run-time SRAM views, below the constraints' 1.0 ns on other nets;
# 2. each pin's worst slew at ss is written, and none may break 0.5 ns;
# 3. the pin with the least slack is given an edge of PROBE_SLEW ns, and the
#    report must then name that pin as a violation against 0.5 ns.
# Writes PROBE_DIR/sram_slew_probe.txt and stops with an error on any miss.

set read_constraints 0
source [file join [file dirname [info script]] .. flow load.tcl]
read_modes
read_stage_parasitics [flow_input PROBE_STAGE]
set_mode func

set pins [get_pins -hierarchical -filter "direction == input" {*u_macro/addr* *u_macro/wmask*}]
if {[llength $pins] == 0} {
    error "sram_slew_probe: no SRAM address or mask pins found"
}

# Limit and slew of one pin, as the net's slew report gives them
proc pin_check {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_check_types -max_slew -net [get_nets -of_objects $pin] -max_count 1000 -digits 3
    }
    set pattern "^\\s*[string map {[ \\[ ] \\] . \\.} $name]\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+\\((MET|VIOLATED)\\)"
    if {![regexp -line $pattern $text -> limit slew slack]} {
        error "sram_slew_probe: no slew check read for $name"
    }
    return [list $limit $slew $slack]
}

set handle [open [file join [flow_input PROBE_DIR] sram_slew_probe.txt] w]
set worst_pin ""
set worst_slack 1e9
set limits {}
foreach pin $pins {
    set name  [get_full_name $pin]
    lassign [pin_check $pin] limit slew slack
    dict incr limits $limit
    puts $handle [format "%-60s slew %.3f limit %.3f" $name $slew $limit]
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $name
    }
}
puts $handle "limits: $limits"
puts $handle [format "worst: %s slack %.3f" $worst_pin $worst_slack]
if {[dict keys $limits] ne {0.500}} {
    close $handle
    error "sram_slew_probe: SRAM pins hold limits $limits, not 0.5 ns alone"
}
if {$worst_slack < 0} {
    close $handle
    error "sram_slew_probe: $worst_pin breaks its 0.5 ns limit"
}

# A slow edge on the pin with the least slack
foreach scene $timing_corners {
    set_assigned_transition -scene $scene [flow_input PROBE_SLEW] [get_pins $worst_pin]
}
lassign [pin_check [get_pins $worst_pin]] limit slew slack
with_output_to_variable text {
    report_check_types -max_slew -violators -digits 3
}
set listed [regexp -line "^\\s*[string map {[ \\[ ] \\] . \\.} $worst_pin]\\s.*\\(VIOLATED\\)" $text]
puts $handle [format "probe: an edge of %s ns at %s: slew %s against %s, slack %s, %s among the violations" \
    [flow_input PROBE_SLEW] $worst_pin $slew $limit $slack [expr {$listed ? "listed" : "not listed"}]]
close $handle
if {!$listed || $limit != 0.5 || $slack >= 0} {
    error "sram_slew_probe: the slowed pin $worst_pin is not reported against 0.5 ns"
}
