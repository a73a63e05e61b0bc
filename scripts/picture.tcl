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
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
