# GDS of a level: its DEF, drawn with the kit's cells and the hardened blocks.
#
# klayout -zz -rd design_name=NAME -rd in_def=DEF -rd in_files="GDS ..." \
#   -rd out_file=GDS -rd tech_file=LYT -rd allow_empty=REGEX -r stream.py
#
# Reading the DEF makes a cell for every via it uses, named after the via
# (VIA_VIA45, VIA_via5_6_120_288_...). A hardened block's GDS holds cells of
# the same names made from its own DEF, and a plain read adds their shapes to
# the top's: the top's first GDS drew 4,730 M4 pads of the tile's supply vias
# other than the tile's own GDS does, and sign-off's lvs found the tile
# "not drawn as in its library". So the level's own via cells take its name
# as a prefix, and a cell that is already drawn when a later file brings it
# again (a kit cell inside a block's GDS) keeps its first drawing.

import re

import pya

layout = pya.Layout()
tech = pya.Technology()
tech.load(tech_file)
layout.read(in_def, tech.load_layout_options)

top = layout.cell(design_name)
if top is None:
    raise RuntimeError(f"stream.py: the DEF has no cell {design_name}")

# the level's via cells keep their shapes under a name of their own; every
# other cell is a placeholder from the LEF, to be drawn by the GDS files
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{design_name}_{cell.name}"
    else:
        cell.clear()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in in_files.split():
    layout.read(name, options)

# every placeholder must now be drawn, apart from the black boxes that
# allow_empty names (a regular expression)
black_boxes = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (black_boxes and black_boxes.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"stream.py: cells with no drawing: {' '.join(sorted(empty)[:20])}")

# The kit's GDS files bring every cell of their library; those that nothing
# under the level calls would stand as further top cells of the GDS.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design_name]:
    raise RuntimeError(f"stream.py: top cells {' '.join(tops[:20])}, not {design_name} alone")

layout.write(out_file)
print(f"stream.py: wrote {out_file}, {len(list(top.called_cells()))} cells under {design_name}")
