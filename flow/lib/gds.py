# =============================================================================
# gds.py
# Final DEF merged with the cells' GDS
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a final DEF with the GDS of its cells and blocks.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# =============================================================================
# Routed design
# =============================================================================
# LEF paths are made absolute, because the reader counts them from the
# DEF's folder. A LEF that it does not find costs the vias, or the size of
# a block, which then lands mirrored in the wrong place, without an error.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.warn_level = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} holds no cell {args.top}")

# Every cell is drawn from its LEF first, so that one without a LEF shows.
unknown = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.bbox().empty()]
if unknown:
    sys.exit(f"no LEF gives the cells {', '.join(sorted(unknown))}")

# The DEF reader draws cells from their LEF. Their layout comes from the GDS,
# so each is emptied and marked as a placeholder, which the GDS then fills.
# Only the vias are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# =============================================================================
# Cells and blocks
# =============================================================================
# A block's via can bear the name of one at this level and differ from it,
# since the name gives the cuts and not the enclosures, so this level's vias
# of such a name take the level's name as a prefix and the blocks keep their
# own.
block_cells = set()
for path in args.gds:
    probe = db.Layout()
    probe.read(path)
    block_cells |= {cell.name for cell in probe.each_cell()}
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") and cell.name in block_cells:
        cell.name = f"{args.top}_{cell.name}"

# A cell that the layout already holds keeps its content, so the standard
# cells inside a block and the kit's copies are not drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

# Cells without layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"no GDS holds the cells {', '.join(sorted(missing))}")

# =============================================================================
# Pins
# =============================================================================
# The DEF reader puts the design's pins on the pin datatype alone. The deck
# reads drawn metal, so the pins are copied there, and wires from the level
# above meet them in metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))
        copied += top.shapes(index).size()
print(f"{copied} pin shapes copied to drawn metal")

# =============================================================================
# Output
# =============================================================================
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
print(f"{args.out}: {sum(1 for _ in layout.each_cell())} cells")
