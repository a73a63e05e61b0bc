# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl : one hand-off SDC read on its own
# ------------------------------------------------------------------------------

proc check_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc check_file {name} {
    set path [check_input $name]
    if {![file readable $path]} {
        error "$name: $path cannot be read"
    }
    return $path
}

set sdc     [check_file CHECK_SDC]
set corner  [check_input CHECK_CORNER]
set failures {}
set lines    {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

# ==============================================================================
# Text of the file
# ==============================================================================

# Plain SDC only: each command and each bracketed command must be one of
# these. A proc of the constraints, a variable or a sourced file fails.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_driving_cell set_input_transition set_load
    set_case_analysis set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing set_units
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks list current_design
}

# Absolute paths of a build machine, and build folders given relative
set machine_path {(^|[\s"'\{\[=:])(/(opt|var|work|home|tmp|usr|root|mnt|srv|proj)/|~/|build/)}

set handle [open $sdc r]
set text [read $handle]
close $handle

set commands 0
set pending ""
set number 0
set start 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp $machine_path $line]} {
        lappend failures "line $number: a machine path: [string range [string trim $line] 0 79]"
    }
    if {$pending eq ""} {
        set start $number
        if {[regexp {^\s*(#|$)} $line]} continue
    }
    append pending $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $pending]} continue

    set command [string trim [string map [list "\\\n" " "] $pending]]
    set pending ""
    incr commands
    set word [lindex [regexp -inline {^\S+} $command] 0]
    if {$word ni $sdc_commands} {
        lappend failures "line $start: '$word' is not a plain SDC command"
    }

    # Names in braces may hold '[' and '$' (buses, synthesis names), so
    # brackets and variables are looked for outside braces only
    set bare $command
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    foreach {match inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$inner ni $object_commands} {
            lappend failures "line $start: '\[$inner' is not an object query"
        }
    }
    if {[string first "\$" $bare] >= 0} {
        lappend failures "line $start: a variable outside braces"
    }
}
if {$pending ne ""} {
    lappend failures "line $start: the last command is not complete"
}
if {$commands == 0} {
    lappend failures "no commands"
}
note "file          [file tail $sdc]"
note "commands      $commands"
note "text screen   [expr {[llength $failures] ? "[llength $failures] findings" : "plain SDC"}]"

# ==============================================================================
# Netlist, libraries and parasitics
# ==============================================================================

read_liberty [check_file CHECK_LIB]
foreach sram_lib [check_input SRAM_LIBS] {
    read_liberty $sram_lib
}
read_verilog [check_file CHECK_NETLIST]
link_design [check_input DESIGN_TOP]

# Every message counts, so that a net of the parasitics that the netlist
# lacks is not passed over
proc read_quietly {label body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} message]
    set output [sta::redirect_string_end]
    if {$status} {
        lappend ::failures "$label: $message"
    }
    set count 0
    foreach line [split $output "\n"] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
            if {[incr count] <= 20} {
                lappend ::failures "$label: $line"
            }
        }
    }
    if {$count > 20} {
        lappend ::failures "$label: [expr {$count - 20}] more messages"
    }
    note [format "%-13s %s" $label [expr {$count ? "$count messages" : "no messages"}]]
}

read_quietly read_spef {read_spef [check_file CHECK_SPEF]}

# ==============================================================================
# Constraints
# ==============================================================================

read_quietly read_sdc {read_sdc $sdc}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
note "clocks        [join $clocks {, }]"
if {![llength $clocks]} {
    lappend failures "no clock defined"
}

# Worst slacks as a sanity figure against the sign-off
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack]
    if {![llength $ends]} {
        lappend failures "no $check path"
        continue
    }
    set end [lindex $ends 0]
    set pin [get_full_name [[lindex [$end points] end] pin]]
    note [format "%-13s %8.3f ns at %s" "$check wns" [expr {[$end slack] * 1e9}] $pin]
}

# ==============================================================================
# Verdict
# ==============================================================================

set handle [open [check_input REPORT] w]
puts $handle "Hand-off SDC check, [file tail $sdc], corner $corner"
puts $handle ""
puts $handle [join $lines "\n"]
puts $handle ""
foreach failure [lrange $failures 0 49] {
    puts $handle "FAIL $failure"
    puts "FAIL $failure"
}
if {[llength $failures] > 50} {
    puts $handle "FAIL and [expr {[llength $failures] - 50}] more findings"
}
if {![llength $failures]} {
    puts $handle "PASS"
}
close $handle
if {[llength $failures]} {
    exit 1
}
