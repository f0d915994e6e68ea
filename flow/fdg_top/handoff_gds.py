import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells")
top = tops[0]
print("top", top.name)
box = top.dbbox()
print("outline", box.left, box.bottom, box.right, box.top)

# the die area layer of the kit's layer map
boundary = layout.find_layer(235, 0)
if boundary is None or top.dbbox_per_layer(boundary).empty():
    sys.exit("gds: no die area shape on 235/0")
box = top.dbbox_per_layer(boundary)
print("boundary", box.left, box.bottom, box.right, box.top)

# cells with no shape at any level, and their placements in the top
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.bbox().empty():
        placements = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        print("empty", cell.name, placements)
