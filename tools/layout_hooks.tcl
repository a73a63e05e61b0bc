# ------------------------------------------------------------------------------
# layout_hooks.tcl : layout program settings beyond OpenROAD's commands
# ------------------------------------------------------------------------------

# Wire estimates follow the kit's max extraction rules, so that placement,
# the trees and repair see the wires that sign-off extracts. With the
# platform's layer values alone, a layout repaired to +0.04 ns on global
# routes read -0.91 ns once extracted.
set_extraction_rules_file $::env(RC_RULES_MAX)
