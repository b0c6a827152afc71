# Stream a routed DEF to GDS with the layouts of the kit's cells and SRAMs.
# KLayout runs it: klayout -zz -r flow/gds.py -rd routed=DEF -rd output=GDS -rd tech=LYT
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds SRAM.gds ..."

import os
import sys

import pya


# KLayout ends with 0 on sys.exit with a message, so faults exit with 1.
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


# The LEF and layout files are named in full, since the reader would look for
# them beside the DEF, and the GDS would then lose its vias and blocks.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]

layout = pya.Layout()
layout.read(routed, options)

# A partition's GDS brings its own copies of the kit's SRAM cells, which the
# reader renames (NAME$1) beside the kit's. The copies go back to the kit's
# cells, so that the sign-off decks know the SRAM by its name at every level.
copies = {}
for cell in layout.each_cell():
    name, _, suffix = cell.name.rpartition("$")
    if not name or not suffix.isdigit() or not layout.has_cell(name):
        continue
    original = layout.cell(name)
    if original.bbox() != cell.bbox():
        fail(f"{cell.name} and {name} differ in extent, so they are not one cell")
    copies[cell.cell_index()] = original.cell_index()
merged = len(copies)
for parent in layout.each_cell():
    for inst in list(parent.each_inst()):
        if inst.cell_index in copies:
            inst.cell_index = copies[inst.cell_index]
while True:
    orphans = [cell.cell_index() for cell in layout.each_cell()
               if cell.parent_cells() == 0 and cell.name.rpartition("$")[2].isdigit()
               and layout.has_cell(cell.name.rpartition("$")[0])]
    if not orphans:
        break
    for index in orphans:
        if layout.is_valid_cell_index(index):
            layout.cell(index).prune_cell()

top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Every placed cell needs a layout of its own, and the wiring needs its vias.
placed = {layout.cell(index) for index in top.each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    fail(f"{len(empty)} placed cells have no layout: {', '.join(sorted(empty)[:10])}")
# The router's vias stand in the top cell or in cells of their own (VIA_*).
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
for name, (number, datatype) in {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}.items():
    index = layout.find_layer(number, datatype)
    count = 0 if index is None else top.shapes(index).size()
    for cell_index in via_cells:
        if index is not None and not layout.cell(cell_index).shapes(index).is_empty():
            count += 1
    if count == 0:
        fail(f"no {name} shapes in the routing, which lost its vias")

# Without timestamps the same layout always streams to the same bytes, so a
# rebuilt GDS matches the one that sign-off judged.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds: wrote {output}, top cell {top.name}, {layout.cells()} cells, {merged} copied cells merged")
