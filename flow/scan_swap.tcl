# ------------------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin
# ------------------------------------------------------------------------------

set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Scan enable
# ==============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ==============================================================================
# Swap
# ==============================================================================

# The twin of sky130_fd_sc_hd__dfrtp_1 is sky130_fd_sc_hd__sdfrtp_1. A new
# instance takes every connection, and the old one goes; odb cannot swap
# masters whose pins differ.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        lappend missing [$master getName]
        continue
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "scan_swap_$swapped"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "scan_swap: $name has pin $pin, which [$twin getName] lacks"
        }
        $iterm disconnect
        $target connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}

if {[llength $missing]} {
    error "scan_swap: no scan twin for [lsort -unique $missing]"
}
puts "scan_swap: $swapped flops swapped"

global_connect

write_stage 3_scan
