"""Writes a copy of a GDS with one shape of a layer moved, as a planted fault for scripts/gds_compare.py.

usage: gds_move_shape.py IN.gds OUT.gds LAYER/DATATYPE DX_UM
The shape is the first on that layer of the top cell, or else of the first cell in file order that has one.
"""
import sys

import klayout.db as db

source, target, pair, shift = sys.argv[1:5]
layer, datatype = (int(part) for part in pair.split('/'))
layout = db.Layout()
layout.read(source)
index = layout.find_layer(layer, datatype)
if index is None:
    raise SystemExit(f'gds_move_shape: {source} has no layer {pair}')
for cell in [layout.top_cell()] + [cell for cell in layout.each_cell() if cell.cell_index() != layout.top_cell().cell_index()]:
    shapes = cell.shapes(index)
    if shapes.is_empty():
        continue
    shape = next(iter(shapes.each()))
    before = str(shape)
    shape.transform(db.Trans(db.Vector(int(round(float(shift) / layout.dbu)), 0)))
    print(f'gds_move_shape: {cell.name} {pair} {before} moved by {shift} um')
    break
else:
    raise SystemExit(f'gds_move_shape: no cell of {source} draws on {pair}')
layout.write(target)
