# ------------------------------------------------------------------------------
# picture.tcl : small PNG of a layout DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram_lef $::env(SRAM_LEFS) {
    read_lef $sram_lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
# The detailed view draws the standard cells, which a die of this size
# would otherwise show as empty rows. Fill cells and signal wires stay
# hidden, so a routed layout shows its cells and clock wires.
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list "Misc/Detailed view" true] \
    -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
