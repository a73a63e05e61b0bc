# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, keep-outs and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Outline and rows
# ==============================================================================

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

initialize_floorplan -site $place_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Macros
# ==============================================================================

# Instances of one master, ordered by the index in their names
proc macros_of {master_name {scope ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {$scope ne "" && ![string match "$scope*" [$inst getName]]} continue
        regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
        lappend found [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Bottom edge that puts the top edge on the macro grid, at or beyond a
# nominal top edge (direction up or down)
proc macro_bottom {nominal_top height direction} {
    global macro_top_grid macro_top_offset
    set steps [expr {($nominal_top - $macro_top_offset) / $macro_top_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {round(($steps * $macro_top_grid + $macro_top_offset - $height) * 200) / 200.0}]
}

proc place_at {inst x y orient} {
    global macro_x_grid dbu
    set x [expr {round($x / $macro_x_grid) * $macro_x_grid}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

set banks [macros_of $symbol_bank_master]
if {[llength $banks] != 8} {
    error "floorplan: [llength $banks] symbol-buffer banks found, 8 expected"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]

# Bottom row R0 reads upwards, top row MX reads downwards into the channel
set bottom_row_y [macro_bottom [expr {$core_y0 + $bank_south_band + $bank_height}] $bank_height up]
set top_row_y    [macro_bottom [expr {$bottom_row_y + 2 * $bank_height + $bank_read_channel}] $bank_height up]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x0 + $bank_west_band + $column * ($bank_width + $bank_channel)}]
    place_at [lindex $banks $column]                 $x $bottom_row_y R0
    place_at [lindex $banks [expr {$column + 4}]]    $x $top_row_y    MX
}
set bank_east_edge [expr {$core_x0 + $bank_west_band + 4 * $bank_width + 3 * $bank_channel}]

# Coefficient then pilot macros, read port down towards the interpolator
set small_macros [concat [macros_of $small_sram_master u_coef_store] [macros_of $small_sram_master u_pilot_store]]
if {[llength $small_macros] != 5} {
    error "floorplan: [llength $small_macros] coefficient and pilot macros found, 5 expected"
}
set small_master [[lindex $small_macros 0] getMaster]
set small_width  [micron [$small_master getWidth]]
set small_height [micron [$small_master getHeight]]
set small_row_y  [macro_bottom [expr {$core_y1 - $small_north_channel}] $small_height down]
set position 0
foreach inst $small_macros {
    set x [expr {$core_x0 + $small_west_band + $position * ($small_width + $small_channel)}]
    place_at $inst $x $small_row_y MX
    incr position
}

# ==============================================================================
# Keep-outs and channels
# ==============================================================================

set macro_boxes {}
foreach inst [concat $banks $small_macros] {
    set box [$inst getBBox]
    set x0 [micron [$box xMin]]
    set y0 [micron [$box yMin]]
    set x1 [micron [$box xMax]]
    set y1 [micron [$box yMax]]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    create_blockage -region [list [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
                                  [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]]
}

# Channels are soft blockages: global placement leaves them to wires at the
# macro pins, and legalisation and repair may still use them
# Vertical channels between bank columns, over both rows
set bank_top [expr {$top_row_y + $bank_height}]
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$core_x0 + $bank_west_band + ($column + 1) * $bank_width + $column * $bank_channel + $macro_keepout}]
    set x1 [expr {$x0 + $bank_channel - 2 * $macro_keepout}]
    create_blockage -region [list $x0 $bottom_row_y $x1 $bank_top] -soft
}

# Channels between the small macros, and between their row and the north edge
for {set position 0} {$position < 4} {incr position} {
    set x0 [expr {$core_x0 + $small_west_band + ($position + 1) * $small_width + $position * $small_channel + $macro_keepout}]
    set x1 [expr {$x0 + $small_channel - 2 * $macro_keepout}]
    create_blockage -region [list $x0 $small_row_y $x1 [expr {$small_row_y + $small_height}]] \
        -soft
}
set small_east_edge [expr {$core_x0 + $small_west_band + 5 * $small_width + 4 * $small_channel}]
create_blockage -region [list [expr {$core_x0 + $small_west_band}] [expr {$small_row_y + $small_height + $macro_keepout}] \
                              $small_east_edge $core_y1] -soft

# ==============================================================================
# Receive fence
# ==============================================================================

# Capture flops and the FIFO stay at the west pins, so every lane and the
# forwarded clock see short and even wires
set rx_y0 [expr {$rx_centre - $rx_fence_height / 2}]
set region [odb::dbRegion_create $block rx_fence]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($rx_y0 * $dbu)}] \
    [expr {round(($core_x0 + $rx_fence_width) * $dbu)}] [expr {round(($rx_y0 + $rx_fence_height) * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region rx_fence]
set fenced 0
foreach inst [$block getInsts] {
    foreach unit $rx_fence_units {
        if {[string match "$unit.*" [$inst getName]] || [string match "$unit/*" [$inst getName]]} {
            $group addInst $inst
            incr fenced
            break
        }
    }
}
puts "floorplan: $fenced cells in the receive fence"

# ==============================================================================
# Pins
# ==============================================================================

# Pins of one group in the given order, centred on a point of one edge
proc place_edge_pins {names edge centre pitch} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical pin_length
    set first [expr {$centre - ($pitch * ([llength $names] - 1)) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west  { set layer $pin_layer_horizontal; set location [list 0 $along] }
            east  { set layer $pin_layer_horizontal; set location [list $die_width $along] }
            south { set layer $pin_layer_vertical;   set location [list $along 0] }
            north { set layer $pin_layer_vertical;   set location [list $along $die_height] }
        }
        set size [expr {$edge in {west east} ? [list $pin_length 0.3] : [list 0.28 $pin_length]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name msb {lsb 0}} {
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West: the forwarded clock in the middle of its lanes
set west_pins [concat [bus rx_i 11] rx_valid rx_start rx_fclk [bus rx_tag 1] [bus rx_q 11]]
place_edge_pins $west_pins west $rx_centre $rx_pin_pitch

set east_pins [concat [bus llr_data 29] [bus llr_tag 2] llr_valid llr_ready]
place_edge_pins $east_pins east $llr_pin_centre $llr_pin_pitch

set axi_pins [concat [bus s_axi_awaddr 13] s_axi_awvalid s_axi_awready \
                     [bus s_axi_wdata 31] [bus s_axi_wstrb 3] s_axi_wvalid s_axi_wready \
                     [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready \
                     [bus s_axi_araddr 13] s_axi_arvalid s_axi_arready \
                     [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid s_axi_rready]
place_edge_pins $axi_pins north $axi_pin_centre $axi_pin_pitch

set snr_pins [concat [bus snr_data 15] [bus snr_tag 1] snr_valid snr_ready]
place_edge_pins $snr_pins north $snr_pin_centre $snr_pin_pitch

set clock_pins {rx_rst_n cfg_rst_n cfg_clk core_clk scan_clk core_rst_n test_mode scan_en}
place_edge_pins $clock_pins south $clock_pin_centre $south_pin_pitch

# One scan-in and scan-out pair under each sixteenth of the width
set chain_pitch [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set centre [expr {($chain + 0.5) * $chain_pitch}]
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $centre $scan_pin_pitch
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

write_stage 1_floorplan
