# =============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# =============================================================================

import argparse
import fnmatch
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay empty")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The LEF files are given by absolute path: the reader takes a relative path
# from the DEF's folder, and a DEF read from elsewhere then loses its vias, or
# a partition's size, with no more than a warning. Without its size a
# mirrored partition lands a width away from its place.
technology = ElementTree.parse(arguments.tech).getroot()
layer_map = technology.find("reader-options/lefdef/layer-map").text

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = ""
config.layer_map = db.LayerMap.from_string(
    layer_map.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
config.create_other_layers = False
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.dbu = float(technology.find("dbu").text)
# Macros come in as empty cells, to be filled from the cell layouts.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Each GDS fills the empty cells that carry its cell names. A cell that is
# already drawn keeps the first drawing, so the kit's cells inside a
# partition's GDS stay as the platform draws them. Cells of a library that
# the design does not use are dropped again.
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.gds:
    layout.read(path, reading)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
        cell.ghost_cell = False
        continue
    missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

layout.write(arguments.out)
print(f"merge_gds: {arguments.out}, {layout.cells()} cells")
