# ------------------------------------------------------------------------------
# clock_trunk.tcl : designed core_clk tree from the mux to the sinks
# ------------------------------------------------------------------------------

# Sourced from cts.tcl with CTS_TRUNK set. Recursive bisection of the placed
# core_clk sinks gives groups of equal count. Inverters at the centroids of
# the groups form the trunk from a root beside the mux, and below each group
# of the last trunk level come taps and leaf inverters of bounded count,
# copies of the functional clock gate, and the SRAM port gates.

set trunk_mux      [$block findInst u_core_clk_mux.u_mux]
set trunk_root_net [output_net $trunk_mux X]

# ==============================================================================
# Sinks
# ==============================================================================

# A point is {x y kind iterm gate}: a sink on the mux net (free), a flop
# behind a functional clock gate (gated), or an SRAM port's gate (sram)
set trunk_points {}
set trunk_lane_gates {}
foreach iterm [net_sinks $trunk_root_net] {
    set inst [$iterm getInst]
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set gated_sinks [net_sinks [output_net $inst GCLK]]
        if {[[[[lindex $gated_sinks 0] getInst] getMaster] isBlock]} {
            lappend trunk_points [list {*}[centre $inst] sram $iterm $inst]
            continue
        }
        lappend trunk_lane_gates $inst
        foreach sink $gated_sinks {
            lappend trunk_points [list {*}[centre [$sink getInst]] gated $sink $inst]
        }
        continue
    }
    lappend trunk_points [list {*}[centre $inst] free $iterm NULL]
}
puts "trunk: [llength $trunk_points] sinks, [llength $trunk_lane_gates] functional clock gates"

set inverters [expr {[llength $trunk_depths] + 3}]
if {$inverters % 2} {
    error "trunk: $inverters inverters from the mux to a sink would invert the clock"
}

# ==============================================================================
# Recursive bisection
# ==============================================================================

# Each cut halves a set by count across the longer side of its bounding box
proc cut_points {points {low_count 0}} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    if {$low_count == 0} {
        set low_count [expr {[llength $sorted] / 2}]
    }
    return [list [lrange $sorted 0 [expr {$low_count - 1}]] [lrange $sorted $low_count end]]
}

proc bisect {points depth index} {
    global trunk_groups trunk_group_depth
    dict set trunk_groups $depth,$index $points
    if {$depth == $trunk_group_depth} return
    lassign [cut_points $points] low high
    bisect $low  [expr {$depth + 1}] [expr {2 * $index}]
    bisect $high [expr {$depth + 1}] [expr {2 * $index + 1}]
}

proc point_spread {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Sets of at most size points within a spread (um) of half-perimeter. A set
# that is too large is cut into as few near-equal parts as the size allows,
# since halving alone would leave, say, 40 sinks on four leaves of 10 where
# three of 13 or 14 hold them.
proc split_by_size {points size spread} {
    set count [llength $points]
    if {!$count} {
        return {}
    }
    if {$count == 1 || ($count <= $size && [point_spread $points] <= $spread * $::dbu)} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    lassign [cut_points $points [expr {$count * ($parts / 2) / $parts}]] low high
    return [concat [split_by_size $low $size $spread] [split_by_size $high $size $spread]]
}

proc point_centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set trunk_group_depth [lindex $trunk_depths end]
set trunk_groups {}
bisect $trunk_points 0 0

# ==============================================================================
# Tree cells
# ==============================================================================

set trunk_cells {}
set trunk_nets  {}
set children    {}
set top         {}
set trunk_leaves {}
set trunk_pads   {}

proc trunk_cell {name master x y} {
    global block db trunk_cells trunk_nets
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_cell]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm X]
    }
    $output connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_nets $net
    return $inst
}

# A load is {x y inst pin}. The SRAM gates are kept, so they are freed for
# the move.
proc trunk_drive {load net} {
    lassign $load x y inst pin
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# ==============================================================================
# Below the last trunk level
# ==============================================================================

# Free sinks hang on leaf inverters, a few leaves on a tap. Gated flops hang
# on a copy of their gate each few, which takes the place of the leaf, and
# the SRAM gates hang on the trunk. A gate drives far more weakly than a
# leaf inverter, so it takes fewer flops. The gate itself serves its first
# set of flops.
for {set index 0} {$index < (1 << $trunk_group_depth)} {incr index} {
    set group [dict get $trunk_groups $trunk_group_depth,$index]
    set free [lsearch -all -inline -exact -index 2 $group free]
    set part 0
    foreach tap_points [split_by_size $free $trunk_tap_size $trunk_tap_spread] {
        set leaves {}
        foreach leaf_points [split_by_size $tap_points $trunk_leaf_size $trunk_leaf_spread] {
            lassign [point_centroid $leaf_points] x y
            set leaf [trunk_cell core_trunk_leaf_${index}_[llength $trunk_cells] $trunk_leaf_master $x $y]
            lappend trunk_leaves $leaf
            move_sinks [lmap point $leaf_points {lindex $point 3}] [output_net $leaf Y]
            lappend leaves [list $x $y $leaf A]
        }
        lassign [point_centroid $leaves] x y
        set tap [trunk_cell core_trunk_tap_${index}_$part $trunk_tap_master $x $y]
        foreach leaf $leaves {
            trunk_drive $leaf [output_net $tap Y]
        }
        dict lappend children $trunk_group_depth,$index [list $x $y $tap A]
        incr part
    }

    foreach point [lsearch -all -inline -exact -index 2 $group sram] {
        dict lappend children $trunk_group_depth,$index [list {*}[lrange $point 0 1] [lindex $point 4] CLK]
    }

    foreach gate $trunk_lane_gates {
        set gated [lsearch -all -inline -exact -index 4 [lsearch -all -inline -exact -index 2 $group gated] $gate]
        foreach tap_points [split_by_size $gated $trunk_tap_size $trunk_tap_spread] {
            set copies {}
            foreach gate_points [split_by_size $tap_points $trunk_gate_size $trunk_gate_spread] {
                lassign [point_centroid $gate_points] x y
                if {![info exists gate_used([$gate getName])]} {
                    set gate_used([$gate getName]) 1
                    set copy $gate
                    set net [output_net $gate GCLK]
                } else {
                    set copy_name [$gate getName]_trunk_[incr gate_copies]
                    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
                    foreach input [$gate getITerms] {
                        set pin [[$input getMTerm] getName]
                        if {$pin in {CLK GCLK} || [$input getNet] eq "NULL" || [[$input getNet] isSpecial]} continue
                        [$copy findITerm $pin] connect [$input getNet]
                    }
                    set net [odb::dbNet_create $block ${copy_name}_clock]
                    $net setSigType CLOCK
                    [$copy findITerm GCLK] connect $net
                    move_sinks [lmap point $gate_points {lindex $point 3}] $net
                }
                $copy setLocation [expr {round($x)}] [expr {round($y)}]
                $copy setPlacementStatus PLACED
                lappend trunk_cells $copy
                lappend trunk_nets $net
                lappend trunk_leaves $copy
                lappend copies [list $x $y $copy CLK]
            }

            # The copies need the clock's own polarity, so their tap is a
            # buffer where the free sinks' tap is an inverter
            lassign [point_centroid $copies] x y
            set tap [trunk_cell core_trunk_gated_${index}_$part $trunk_gated_tap_master $x $y]
            foreach copy $copies {
                trunk_drive $copy [output_net $tap X]
            }
            dict lappend children $trunk_group_depth,$index [list $x $y $tap A]
            incr part
        }
    }
}

# ==============================================================================
# Trunk levels
# ==============================================================================

# Each level's cell stands at the centroid of its loads. Where the loads
# number more than trunk_max_fanout, the cell is split into several at the
# same point, and where their wire is longer than trunk_max_wire, into two.
# Each part adds a load to the level above, so a wire is cut only once.
# The wire of a net is taken as the larger of its half-perimeter and 0.7
# of the star from its driver
proc load_wire {loads x y} {
    set star 0
    foreach load $loads {
        set star [expr {$star + abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
    }
    return [expr {max([point_spread [concat $loads [list [list $x $y]]]], 0.7 * $star)}]
}

proc split_loads {loads x y {wire_cut 1}} {
    global trunk_max_wire trunk_max_fanout dbu
    if {[llength $loads] == 1} {
        return [list $loads]
    }
    if {[llength $loads] > $trunk_max_fanout} {
        lassign [cut_points $loads] low high
        return [concat [split_loads $low $x $y 0] [split_loads $high $x $y 0]]
    }
    if {$wire_cut && [load_wire $loads $x $y] > $trunk_max_wire * $dbu} {
        return [cut_points $loads]
    }
    return [list $loads]
}

foreach depth [lreverse $trunk_depths] {
    for {set index 0} {$index < (1 << $depth)} {incr index} {
        if {![dict exists $children $depth,$index]} continue
        set loads [dict get $children $depth,$index]
        lassign [point_centroid $loads] x y
        set part 0
        foreach part_loads [split_loads $loads $x $y] {
            set cell [trunk_cell core_trunk_${depth}_${index}_$part $trunk_master $x $y]
            foreach load $part_loads {
                trunk_drive $load [output_net $cell Y]
            }
            if {$depth > 0} {
                set above [lindex $trunk_depths [expr {[lsearch $trunk_depths $depth] - 1}]]
                set parent [expr {$index >> ($depth - $above)}]
                dict lappend children $above,$parent [list $x $y $cell A]
            } else {
                lappend top [list $x $y $cell A]
            }
            incr part
        }
    }
}

# The root stands beside the mux, inside the core
lassign [centre $trunk_mux] x y
set root [trunk_cell core_trunk_root $trunk_master $x [expr {$y + $trunk_root_offset * $dbu}]]
foreach load $top {
    trunk_drive $load [output_net $root Y]
}
trunk_drive [list 0 0 $root A] $trunk_root_net

puts "trunk: [llength $trunk_cells] cells and gates"
detailed_placement

# The tree is sized and placed by design, so the builder and the repairs
# leave every cell and net of it alone. Leaves and gate copies are freed
# once the builder has run, for slew repair and the balance round.
foreach inst [concat $trunk_cells [list $trunk_mux]] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $trunk_nets [list $trunk_root_net]] {
    set_dont_touch [get_nets [$net getName]]
}

source [file join [file dirname [info script]] clock_trunk_balance.tcl]
