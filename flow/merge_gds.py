# Streams a level's DEF to GDS, with the layouts of the kit's cells and of the hard blocks.
# Variables (klayout -rd): design, def_file, out_file, tech_file, lef_files, gds_files, empty_cells.
# LEF and GDS paths must be absolute: relative ones count from the DEF's folder.

import fnmatch
import os
import sys
import pya


# KLayout ends with 0 after sys.exit, so a failure prints its reason and leaves at once.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Every cell takes its layout from the GDS files, never from LEF geometry.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
# A hard block's GDS brings its own copies of the kit's cells, which come in renamed
# (NAME$1): its instances go back to the kit's cell of that name.
copies = {}
for cell in layout.each_cell():
    base = cell.name.split("$")[0]
    if base != cell.name and layout.cell(base) is not None:
        copies[cell.cell_index()] = layout.cell(base).cell_index()
parents = set()
for index in copies:
    parents.update(layout.cell(index).each_parent_cell())
for parent_index in parents:
    for instance in layout.cell(parent_index).each_inst():
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    layout.delete_cell(index)

top = layout.cell(design)
if top is None:
    fail("no cell %s in %s" % (design, def_file))

# A cell that no GDS file holds is left empty: allowed only for the listed black boxes.
allowed = empty_cells.split()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
            empty.append(cell.name)
if empty:
    fail("cells without layout: %s" % " ".join(sorted(empty)))

for index in layout.each_top_cell():
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# No timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("wrote %s: %d cells" % (out_file, layout.cells()))
