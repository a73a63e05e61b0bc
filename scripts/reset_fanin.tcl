# ------------------------------------------------------------------------------
# reset_fanin.tcl : asynchronous resets behind the boundary registers
# ------------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "$path cannot be read"
    }
    return $path
}

set netlist [readable [setting NETLIST]]
set report  [setting REPORT]
file delete -force $report

# ==============================================================================
# Boundary registers
# ==============================================================================

# Registers that one clock of the synchronous pair samples from the other
# (core_clk and cfg_clk), with the reason each is listed. The other domain
# reads them directly, so a reset must change them only at a clock edge.
# That holds only if no flip-flop in their combinational fan-in, nor the
# register itself, is reset asynchronously.
set boundary {
    cfg   u_axi_regs.reg_carrier_en   "register file, global group, loaded into the core shadow"
    cfg   u_axi_regs.reg_points       "register file, constellation tables of the global group"
    cfg   u_axi_regs.reg_mod          "register file, carrier group"
    cfg   u_axi_regs.reg_burst_len    "register file, carrier group"
    cfg   u_axi_regs.reg_class        "register file, CLASS_SEL, also read by the class check"
    cfg   u_axi_regs.wr_global        "write strobe of the global group"
    cfg   u_axi_regs.wr_carrier       "write strobe of the carrier group"
    cfg   u_axi_regs.wr_class         "write strobe of CLASS_SEL"
    cfg   u_axi_regs.host_req         "window request"
    cfg   u_axi_regs.host_we          "window request, direction"
    cfg   u_axi_regs.host_addr        "window request, address"
    cfg   u_axi_regs.host_wdata       "window request, write data"
    cfg   u_axi_regs.host_wstrb       "window request, byte strobes"
    core  u_core_config.host_ack      "window acknowledge"
    core  u_core_config.host_rdata    "window acknowledge, read data"
    core  u_core_config.host_err      "window acknowledge, error flag"
    core  u_core_config.core_up       "core out of reset, ends window accesses with SLVERR"
    core  u_core_config.st_busy       "status copy, STATUS carrier busy"
    core  u_core_config.st_class_busy "status copy, STATUS class busy"
    core  u_core_config.st_rx_live    "status copy, STATUS receive live"
    core  u_core_config.st_rx_drops   "status copy, RX_DROPS"
    core  u_core_config.st_slot_drops "status copy, SLOT_DROPS"
    core  u_core_config.st_noise_var  "status copy, NOISE_VAR"
    core  u_core_config.st_snr_lost   "status copy, SNR_LOST"
    core  u_core_config.st_pilot_ptr  "status copy, PILOT_PTR"
}

# Instances of the cfg_clk domain. Every other register is taken as the
# core side of the pair.
set cfg_prefixes {u_axi_regs. u_cfg_rst. u_cfg_srst.}

# ==============================================================================
# Netlist
# ==============================================================================

read_liberty [readable [setting LIB_SLOW]]
foreach sram_lib [setting SRAM_LIBS] {
    read_liberty [readable $sram_lib]
}
read_verilog $netlist
link_design touba_demod

# Register name of an instance: bit indices and the synthesis suffix cut off
proc register_name {inst_name} {
    if {![regexp {^[^\[\\$]+} $inst_name base]} {
        error "$inst_name: no register name"
    }
    return $base
}

proc in_cfg_domain {inst_name} {
    foreach prefix $::cfg_prefixes {
        if {[string match $prefix* $inst_name]} {
            return 1
        }
    }
    return 0
}

# Every cell type is comb, reg or async (a register with an asynchronous set
# or clear arc), judged once from its first instance
proc cell_kind {inst} {
    set type [get_property $inst ref_name]
    if {![info exists ::kinds($type)]} {
        if {[get_property $inst liberty_cell] eq "NULL"} {
            error "[get_full_name $inst]: cell $type is in no library"
        }
        set kind comb
        if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} {
            set kind reg
            foreach edge [get_timing_edges -of_objects $inst] {
                if {[$edge role] eq "Reg Set/Clr"} {
                    set kind async
                    break
                }
            }
        }
        set ::kinds($type) $kind
    }
    return $::kinds($type)
}

set registers {}
set by_register {}
foreach inst [get_cells *] {
    if {[cell_kind $inst] ne "comb"} {
        lappend registers $inst
        dict lappend by_register [register_name [get_full_name $inst]] $inst
    }
}
if {![llength $registers]} {
    error "$netlist holds no registers"
}

proc data_pins {inst} {
    return [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0"]
}

# Registers whose clock pins start the fan-in of the given pins
proc fanin_registers {pins} {
    set found {}
    foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
        if {[get_property $start is_port]} continue
        set inst [get_property $start instance]
        if {[cell_kind $inst] ne "comb"} {
            dict set found [get_full_name $inst] $inst
        }
    }
    return $found
}

# ==============================================================================
# Crossings found in the netlist
# ==============================================================================

# Registers of one domain that reach a register of the other through logic
set crossing {}
foreach inst $registers {
    set name [get_full_name $inst]
    if {![in_cfg_domain $name]} continue
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
        if {[get_property $end is_port]} continue
        set target [get_property $end instance]
        if {[cell_kind $target] ne "comb" && ![in_cfg_domain [get_full_name $target]]} {
            dict set crossing [register_name $name] cfg
            break
        }
    }
}

set cfg_inputs {}
foreach inst $registers {
    if {[in_cfg_domain [get_full_name $inst]]} {
        lappend cfg_inputs {*}[data_pins $inst]
    }
}
foreach name [dict keys [fanin_registers $cfg_inputs]] {
    if {![in_cfg_domain $name]} {
        dict set crossing [register_name $name] core
    }
}

# ==============================================================================
# Fan-in of each boundary register
# ==============================================================================

set failures {}
set rows {}
set details {}
set listed {}

foreach {domain register reason} $boundary {
    dict set listed $register $domain
    if {![dict exists $by_register $register]} {
        lappend failures "$register: matches no register of the netlist"
        lappend rows [list $domain $register 0 - $reason]
        continue
    }
    set members [dict get $by_register $register]
    if {![dict exists $crossing $register]} {
        lappend failures "$register: the other domain does not sample it"
    } elseif {[dict get $crossing $register] ne $domain} {
        lappend failures "$register: listed in the $domain domain, found in the other"
    }

    # The register itself counts when it is reset asynchronously
    set offenders {}
    set pins {}
    foreach inst $members {
        if {[cell_kind $inst] eq "async"} {
            dict set offenders [register_name [get_full_name $inst]] 1
        }
        lappend pins {*}[data_pins $inst]
    }
    dict for {name inst} [fanin_registers $pins] {
        if {[cell_kind $inst] eq "async"} {
            dict set offenders [register_name $name] 1
        }
    }
    set offenders [lsort [dict keys $offenders]]
    lappend rows [list $domain $register [llength $members] [llength $offenders] $reason]
    if {[llength $offenders]} {
        lappend failures "$register: [llength $offenders] asynchronously reset registers in its fan-in"
        lappend details "$register:"
        foreach name $offenders {
            lappend details "    $name"
        }
    }
}

dict for {register domain} $crossing {
    if {![dict exists $listed $register]} {
        lappend failures "$register: $domain register sampled by the other domain, not listed"
    }
}

# ==============================================================================
# Report
# ==============================================================================

set lines {}
lappend lines "Reset fan-in report, [file tail $netlist]"
lappend lines "Boundary registers of the core_clk and cfg_clk pair, with the number of"
lappend lines "flip-flops of each and of the asynchronously reset registers in their"
lappend lines "combinational fan-in, the register itself included."
lappend lines ""
set header [format "%-6s %-30s %5s %5s  %s" domain register flops async reason]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach row $rows {
    lappend lines [format "%-6s %-30s %5s %5s  %s" {*}$row]
}
if {[llength $details]} {
    lappend lines ""
    lappend lines "Asynchronously reset registers in the fan-in"
    lappend lines {*}$details
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
if {[llength $failures]} {
    lappend lines "RESET FANIN FAIL: [llength $failures] failures"
} else {
    lappend lines "RESET FANIN PASS: [llength $rows] boundary registers, none behind an asynchronous reset"
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
if {[llength $failures]} {
    exit 1
}
