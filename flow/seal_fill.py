# ACTIV AND GATPOLY FILL
# Adds Activ and GatPoly filler tiles to the top cell of the sealed GDS that
# already holds the kit's metal fill. Tiles stay clear of every cell instance
# of the design, of the drawn device layers of the top cell and of the seal
# ring, since sign-off allows no device layer over a cell. Each tile is an
# Activ square with a GatPoly bar across its middle. The seal ring and all
# fill then go into the top cell as plain shapes, so that the GDS holds no
# cell that the database lacks.
import re

import pya

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
NWELL = (31, 0)
CONT = (6, 0)
SEAL = (39, 0)

TILE = 3.4            # Activ filler square, um
PITCH = 5.2           # tile pitch, um
BAR = 1.4             # GatPoly filler bar height, um
KEEP = 1.2            # distance to cells and drawn device layers, um
SEAL_KEEP = 20.0      # distance to the seal ring, um

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# KEEP-OUT
# Every cell instance's outline, the top cell's own device shapes and the
# seal ring's region.
added = re.compile(r"FILL_CELL|sealring")
keep_out = pya.Region()
seal_box = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        seal_box = instance.bbox()
    if not added.search(name):
        keep_out.insert(instance.bbox())
for pair in (ACTIV, GATPOLY, NWELL, CONT):
    keep_out.insert(pya.Region(top.begin_shapes_rec(layer(pair))))
keep_out.merge()
keep_out = keep_out.sized(um(KEEP))

# The seal ring's cell spans the die; its own drawing lies along the edge.
die = top.bbox() if seal_box is None else seal_box
inner = pya.Box(die.left + um(SEAL_KEEP), die.bottom + um(SEAL_KEEP),
                die.right - um(SEAL_KEEP), die.top - um(SEAL_KEEP))
seal = pya.Region(top.begin_shapes_rec(layer(SEAL)))
if not seal.is_empty():
    edge = pya.Region(seal.bbox()) - pya.Region(seal.bbox().enlarged(-um(2 * SEAL_KEEP), -um(2 * SEAL_KEEP)))
    keep_out += edge
free = pya.Region(inner) - keep_out
free.merge()

# TILE CELL
tile = layout.create_cell("lamoni_fill_activ")
half = um(TILE) // 2
tile.shapes(layer(ACTIV_FILL)).insert(pya.Box(-half, -half, half, half))
tile.shapes(layer(GATPOLY_FILL)).insert(pya.Box(-half, -um(BAR) // 2, half, um(BAR) // 2))

# FILL
# fill_region places whole tiles only, each inside the free region.
box = pya.Box(-half, -half, half, half)
step = um(PITCH)
top.fill_region(free, tile.cell_index(), box, pya.Vector(step, 0), pya.Vector(0, step),
                pya.Point(inner.left, inner.bottom), None, pya.Vector(), None, inner)

tiles = 0
for instance in top.each_inst():
    if instance.cell_index == tile.cell_index():
        tiles += instance.size()

# FLATTEN
for instance in list(top.each_inst()):
    if instance.cell_index == tile.cell_index() or added.search(instance.cell.name):
        instance.flatten()
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

area = float(die.width()) * die.height() * dbu * dbu
print("seal_fill: %d Activ and GatPoly tiles, %.1f%% Activ and %.1f%% GatPoly added over the die"
      % (tiles, 100.0 * tiles * TILE * TILE / area, 100.0 * tiles * TILE * BAR / area))

layout.write(output)
