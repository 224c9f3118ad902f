"""Plants a TopVia2 array over the first bond pad of a GDS, off the pad's own
cut pitch, as the grid's supply vias once lay, for make cut-drc-fails.

Usage: python gds_via_fault.py IN.gds OUT.gds
Prints the box round the pad, 30 um wider on each side, as X1,Y1,X2,Y2 in um
on its last line, for cut_drc.py to cut.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
pads = [inst for inst in top.each_inst() if inst.cell.name == "bondpad_70x70"]
if not pads:
    sys.exit("gds_via_fault: no bond pad in %s" % sys.argv[1])
box = pads[0].bbox()
cut = layout.layer(133, 0)
size, pitch, start = 900, 1960, 5620
for row in range(5):
    for column in range(5):
        x = box.left + start + column * pitch
        y = box.bottom + start + row * pitch
        top.shapes(cut).insert(db.Box(x, y, x + size, y + size))
layout.write(sys.argv[2])
print("gds_via_fault: 25 TopVia2 cuts planted over the bond pad at (%.3f, %.3f) um" % (box.left * layout.dbu, box.bottom * layout.dbu))
near = box.enlarged(30000, 30000)
print("%.3f,%.3f,%.3f,%.3f" % (near.left * layout.dbu, near.bottom * layout.dbu, near.right * layout.dbu, near.top * layout.dbu))
