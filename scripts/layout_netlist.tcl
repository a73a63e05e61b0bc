# ------------------------------------------------------------------------------
# layout_netlist.tcl : Verilog netlist of a layout DEF
# ------------------------------------------------------------------------------

foreach name {TECH_LEF CELL_LEF SRAM_LEFS LAYOUT_DEF NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram_lef $::env(SRAM_LEFS) {
    read_lef $sram_lef
}
read_def $::env(LAYOUT_DEF)

# Taps, fill and decap cells carry no logic and stay out of the netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
