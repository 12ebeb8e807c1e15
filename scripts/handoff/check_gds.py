import re
import sys

import klayout.db as db

gds, design = sys.argv[1:3]
allow_empty = re.compile(sys.argv[3]) if len(sys.argv) > 3 and sys.argv[3] else None

layout = db.Layout()
layout.read(gds)

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {', '.join(tops) or 'none'}, expected {design} alone")

top = layout.cell(design)
cells = 0
if top is not None:
    for index in top.called_cells():
        cell = layout.cell(index)
        cells += 1
        if cell.is_ghost_cell():
            faults.append(f"cell {cell.name} is placed but not defined")
        elif cell.is_empty() and not (allow_empty and allow_empty.match(cell.name)):
            faults.append(f"cell {cell.name} is empty")
    if top.bbox().empty():
        faults.append(f"{design} has no shapes")

for fault in faults:
    print(f"read back: {gds}: {fault}")
if faults:
    sys.exit(1)
box = top.dbbox()
print(f"read back: {gds}, {design} {box.width():.2f} x {box.height():.2f} um, {cells} cells below it")
