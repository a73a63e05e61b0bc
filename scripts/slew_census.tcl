# ------------------------------------------------------------------------------
# slew_census.tcl : slews of one timing-driven placement before its repair
# ------------------------------------------------------------------------------
#
# Places the scan netlist (STAGE_INPUT, the scan stage) as flow/place.tcl
# does, but keeps none of the placement's own buffering and sizing, stitches
# the chains and buffers the ports, then counts the nets whose worst load
# slew at ss lies above each limit of CENSUS_LIMITS. Writes CENSUS_DIR/
# census_nets.txt (net, worst slew, loads), census_counts.txt and the placed
# database census_placed.odb, from which slew_census_repair.tcl measures the
# area that repair to each limit takes.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]

set folder [flow_input CENSUS_DIR]
set limits [flow_input CENSUS_LIMITS]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

if {$place_remove_buffers} {
    remove_buffers
}
set placement_options [list -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0]
if {$place_timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

set records [scan::flops]
set chains  [scan::chains $records $scan_chain_count [expr {round($scan_stripe_width * $dbu)}]]
scan::stitch $chains $lockup_master
global_connect
set_max_fanout $place_max_fanout [current_design]
buffer_ports
estimate_parasitics -placement
write_db [file join $folder census_placed.odb]

# Pins over the lowest limit, by the timer's own check
set lowest [tcl::mathfunc::min {*}$limits]
set_max_transition $lowest [current_design]
with_case_lifted {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
}
set worst [dict create]
set lines 0
foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    incr lines
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
        error "slew_census: line not read: $line"
    }
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term_name]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    } else {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "slew_census: no net for $pin"
    }
    set name [$net getName]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
        dict set worst $name [list $slew [llength [$net getITerms]]]
    }
}
if {!$lines} {
    error "slew_census: no pin above $lowest ns; the report was not read"
}

set handle [open [file join $folder census_nets.txt] w]
dict for {name row} $worst {
    puts $handle "$name [lindex $row 0] [lindex $row 1]"
}
close $handle
set handle [open [file join $folder census_counts.txt] w]
puts $handle "pins_over_${lowest} $lines"
foreach limit $limits {
    set count 0
    dict for {name row} $worst {
        if {[lindex $row 0] > $limit} {
            incr count
        }
    }
    puts $handle "nets_over_$limit $count"
}
close $handle
