# ------------------------------------------------------------------------------
# scan_sim_args.tcl : chain lengths and head edges as plusargs
# ------------------------------------------------------------------------------

if {$argc != 2} {
    puts stderr "usage: tclsh scan_sim_args.tcl NETLIST CHAIN_REPORT"
    exit 2
}
lassign $argv netlist_file report_file

set handle [open $netlist_file r]
set netlist [read $handle]
close $handle

# Cell of an instance: the report escapes brackets as DEF does, the netlist
# writes the name as an escaped Verilog identifier
proc cell_of {name} {
    global netlist
    set verilog_name [string map {\\ ""} $name]
    if {[regexp {[^A-Za-z0-9_]} $verilog_name]} {
        set verilog_name "\\$verilog_name "
    } else {
        set verilog_name "$verilog_name "
    }
    set at [string first " $verilog_name" $netlist]
    if {$at < 0} {
        return ""
    }
    set line_start [expr {[string last "\n" $netlist $at] + 1}]
    return [lindex [string range $netlist $line_start $at] 0]
}

set handle [open $report_file r]
set rows [split [string trim [read $handle]] "\n"]
close $handle

set arguments {}
set chains 0
foreach row [lrange $rows 1 end] {
    if {[llength $row] != 5 || ![string is integer -strict [lindex $row 0]] ||
        ![string is integer -strict [lindex $row 1]]} {
        puts stderr "scan_sim_args: cannot read the row '$row'"
        exit 1
    }
    lassign $row chain flops lockups head tail
    set cell [cell_of $head]
    if {$cell eq ""} {
        puts stderr "scan_sim_args: chain $chain head $head is not in the netlist"
        exit 1
    }

    # Falling-edge scan flops of the kit end in n (sdfrtn, sdfbbn)
    set falling [regexp {__sdf[a-z]*n_[0-9]+$} $cell]
    lappend arguments "+length$chain=$flops" "+falling$chain=$falling"
    incr chains
}

if {!$chains} {
    puts stderr "scan_sim_args: $report_file lists no chain"
    exit 1
}
puts [join $arguments " "]
