#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stream_gds.py : routed DEF and kit cell layouts into one GDS
# ------------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"stream_gds: {name} is not set")
    return value


# Paths are made absolute, since the DEF reader looks for a relative LEF
# beside the DEF and, missing it, places an empty stand-in with a warning only
def readable(path):
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: {path} cannot be read")
    return os.path.abspath(path)


# Metal layers whose block pins are also drawn as wire (datatype 16 to 20),
# so that wires of the level above end on metal the decks see
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# ==============================================================================
# Layout from the DEF
# ==============================================================================

# The technology's LEF/DEF layer map, with every LEF named here by its full
# path, since the technology file would look for them beside the DEF
technology = kdb.Technology()
technology.load(readable(setting("KLAYOUT_TECH")))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [readable(setting("TECH_LEF")), readable(setting("CELL_LEF"))] + \
    [readable(path) for path in setting("SRAM_LEFS").split()]
lefdef.read_lef_with_def = False

layout = kdb.Layout()
layout.read(readable(setting("DEF")), options)
top_name = setting("TOP")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: the DEF has no cell {top_name}")

# ==============================================================================
# Cell layouts
# ==============================================================================

# The DEF reader leaves each cell as its LEF abstract. Those are emptied and
# filled again from the kit's GDS, which holds cells of the same names.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    placed.add(cell.name)
    cell.clear()

for path in setting("CELL_GDS").split():
    layout.read(readable(path))

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Library cells that the design does not use go, with whatever only they hold
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ==============================================================================
# Block pins
# ==============================================================================

copied = 0
for number in PIN_LAYERS:
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
print(f"stream_gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")

# ==============================================================================
# Output
# ==============================================================================

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"stream_gds: top cells {tops}, only {top_name} expected")
layout.write(setting("GDS"))
print(f"stream_gds: wrote {setting('GDS')} with {len(placed)} cell masters")
