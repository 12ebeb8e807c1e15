# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=FILE -rd lefs="..." -rd gds="..." -rd out=FILE
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = lefs.split()  # noqa: F821
cell_files = gds.split()  # noqa: F821
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
# LEF paths are given in full: the technology's own are taken from the DEF's folder.
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# Cells that the DEF made (its vias) take the design's name, so that they can't meet the
# vias of another level's GDS of the same name when the top merges this one.
own = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        cell.name = f"{design}_{cell.name}"  # noqa: F821
        own.add(cell.name)
    else:
        cell.clear()

# cell layouts: a cell that is read again is overwritten whole, the placeholders of the DEF too
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_files:
    layout.read(name, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in own and not allow_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    print(f"gds: {errors} faults, nothing written")
    sys.exit(1)

# no time stamp, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)  # noqa: F821
print(f"gds: wrote {out}, {result.cells()} cells")  # noqa: F821
