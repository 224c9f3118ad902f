import re
import time

import pya

started = time.time()

# LAYERS
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
SEAL = (39, 0)
PWELL_BLOCK = (46, 21)

# Drawn device layers of the top cell itself, and the kit's no-fill markers.
DEVICE = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (1, 23), (5, 23)]

# SPACINGS
# The kit's fill rules: Activ filler to GatPoly and Cont (AFil.c) and GatPoly
# filler to every front-end layer (GFil.d, GFil.e, GFil.f) take 1.1 um, and
# Activ filler to PWell:block (AFil.i) 1.5 um. Cell outlines stand in for the
# cells' drawn shapes. Seal.b keeps Activ 4.9 um from the seal ring.
CELL_KEEP = 1.1
BLOCK_KEEP = 1.5
SEAL_KEEP = 4.9
FILL_SPACE = 0.8       # GFil.c, also over AFil.b between passes

# TILES
# Each tile is an Activ filler square with a GatPoly filler bar across it,
# whose ends reach 0.2 um past the square (GFil.j asks 0.18). The large tile
# fills open ground to 55% Activ; the small one goes into what the large
# one leaves, such as the gaps beside macros and rows.
TILES = [
    # square, bar height, row pitch, column pitch (um)
    (4.0, 2.4, 5.4, 5.4),
    (1.6, 1.0, 3.0, 2.4),
]
CAP = 0.2

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    raise RuntimeError("seal_fill: %s has %d top cells" % (input, len(layout.top_cells())))
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# ADDED CELLS
# The seal ring and the kit's metal fill are cells of their own under the top.
# The database's vias are cells too, but hold no device layer.
added = re.compile(r"FILL_CELL$|^sealring")
via = re.compile(r"^VIA_|^via\d")
added_cells = []
design_cells = []
for child in top.each_child_cell():
    name = layout.cell(child).name
    if added.search(name):
        added_cells.append(child)
    elif not via.search(name):
        design_cells.append(child)
seal_cells = [index for index in added_cells if layout.cell(index).name.startswith("sealring")]
if len(seal_cells) != 1:
    raise RuntimeError("seal_fill: expected one seal ring cell under %s, found %d" % (top.name, len(seal_cells)))

# KEEP-OUT
# Outlines of every cell instance, with more room around cells that draw
# PWell:block. The top cell's own device shapes keep the same distance.
block = layer(PWELL_BLOCK)
outlines = pya.Region()
blocked = pya.Region()
for child in design_cells:
    cell = layout.cell(child)
    has_block = not cell.bbox_per_layer(block).empty()
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() != top.cell_index():
            continue
        box = parent.child_inst().bbox()
        outlines.insert(box)
        if has_block:
            blocked.insert(box)
for pair in DEVICE:
    outlines.insert(top.shapes(layer(pair)))
keep_out = outlines.sized(um(CELL_KEEP)) + blocked.sized(um(BLOCK_KEEP))
keep_out.merge()

# The seal ring's EdgeSeal is one ring around the die; fill stays inside its
# hole, SEAL_KEEP from its inner edge.
seal = pya.Region(layout.cell(seal_cells[0]).begin_shapes_rec(layer(SEAL)))
seal.merge()
inside = pya.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("seal_fill: the seal ring of %s has no inner edge" % top.name)
inside = inside.sized(-um(SEAL_KEEP))
free = inside - keep_out
frame = inside.bbox()
print("seal_fill: %d cell outlines, %.3f mm2 free of %.3f mm2 inside the seal ring, %.0f s"
      % (outlines.count(), free.area() * dbu * dbu * 1e-6, inside.area() * dbu * dbu * 1e-6, time.time() - started))

# FILL
# Tiles go on one fixed grid a pass, so that tiles of neighbouring gaps keep
# the pitch. They are placed into a scratch cell and then copied into the top
# cell as plain shapes.
scratch = layout.create_cell("lamoni_fill_scratch")
activ_fill = layer(ACTIV_FILL)
gatpoly_fill = layer(GATPOLY_FILL)

# A metal-only change (base=GDS) takes this fill from the release's GDS
# instead, every filler shape of its top cell on a layer below Metal1, so
# that no base mask changes.
BACK_END = {8, 19, 10, 29, 30, 49, 50, 66, 67, 36, 129, 125, 126, 133, 134}
FILLER = 22
base = globals().get("base")
if base:
    release = pya.Layout()
    release.read(base)
    if len(release.top_cells()) != 1 or release.top_cell().name != top.name or release.dbu != dbu:
        raise RuntimeError("seal_fill: %s is not a layout of %s in the same units" % (base, top.name))
    for index in release.layer_indexes():
        info = release.get_info(index)
        if info.datatype != FILLER or info.layer in BACK_END:
            continue
        shapes = release.top_cell().shapes(index)
        scratch.shapes(layer((info.layer, info.datatype))).insert(shapes)
        print("seal_fill: layer %d/%d, %d shapes taken from %s, %.0f s"
              % (info.layer, info.datatype, shapes.size(), base, time.time() - started))
    TILES = []

for number, (square, bar, row_pitch, column_pitch) in enumerate(TILES):
    tile = layout.create_cell("lamoni_fill_tile%d" % number)
    half = um(square) // 2
    reach = half + um(CAP)
    tile.shapes(activ_fill).insert(pya.Box(-half, -half, half, half))
    tile.shapes(gatpoly_fill).insert(pya.Box(-reach, -um(bar) // 2, reach, um(bar) // 2))
    footprint = pya.Box(-reach, -half, reach, half)
    origin = pya.Point(frame.left + reach, frame.bottom + half)
    before = pya.Region(scratch.begin_shapes_rec(activ_fill)).count()
    scratch.fill_region(free, tile.cell_index(), footprint, pya.Vector(um(row_pitch), 0), pya.Vector(0, um(column_pitch)),
                        origin)
    placed = pya.Region(scratch.begin_shapes_rec(gatpoly_fill)) + pya.Region(scratch.begin_shapes_rec(activ_fill))
    free -= placed.sized(um(FILL_SPACE))
    tiles = pya.Region(scratch.begin_shapes_rec(activ_fill)).count() - before
    print("seal_fill: pass %d, %d tiles of %.1f um, %.3f mm2 Activ and %.3f mm2 GatPoly added, %.0f s"
          % (number, tiles, square, tiles * square * square * 1e-6, tiles * (square + 2 * CAP) * bar * 1e-6,
             time.time() - started))

# METAL FILL
# Metal1 to Metal5 are filled here, clear of any fill that the kit's filler
# placed before, so that the filler is needed for the top metals alone.
# Open ground gets squares of METAL_SQUARE on a grid of METAL_PITCH, at the
# density of the kit's own pattern. What is left between wires, at least
# METAL_KEEP from the layer's wires, pins and squares, is cut along the same
# grid into pieces, and parts narrower than METAL_WIDTH are dropped. The work
# runs in tiles whose edges lie on the grid's cut lines, so that pieces of
# neighbouring tiles keep METAL_GAP. Some pieces are dropped:
# - pieces with slanted edges, as at the seal ring's corners, whose corners
#   leave the grid
# - pieces that reach out of the free ground, since sizing mitres the corners
#   of slanted edges and the opening can grow past them
# - pieces under METAL_WIDTH or METAL_GAP measured corner to corner, which
#   the square opening leaves where wires end at a diagonal to each other
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]   # Metal1 to Metal5
MACRO_MARKS = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]   # Metal2 and up
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METAL_KEEP = 0.42      # MFil.c, and MFil.b between squares and pieces
METAL_GAP = 0.42       # MFil.b
METAL_WIDTH = 1.0      # MFil.a1
METAL_SQUARE = 3.5
METAL_PITCH = 5.0      # pieces stay under MFil.a2's 5 um
TRANS_KEEP = 1.0       # MFil.d
METAL_TILE = 50 * METAL_PITCH
threads = int(globals().get("threads", 4))

# Both grids share their cells: a square sits in the middle of each cell, and
# the cut lines run along the cell edges.
pitch = um(METAL_PITCH)
grid_layout = pya.Layout()
grid_layout.dbu = dbu
grid_left = frame.left // pitch * pitch
grid_bottom = frame.bottom // pitch * pitch
grid_layers = {}
for name, margin in (("squares", (pitch - um(METAL_SQUARE)) // 2), ("cells", um(METAL_GAP) // 2)):
    cell = grid_layout.create_cell(name + "_cell")
    grid = grid_layout.create_cell(name)
    grid_layers[name] = (grid.cell_index(), grid_layout.layer(len(grid_layers), 0))
    cell.shapes(grid_layers[name][1]).insert(pya.Box(margin, margin, pitch - margin, pitch - margin))
    grid.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(grid_left, grid_bottom), pya.Vector(pitch, 0),
                                  pya.Vector(0, pitch), (frame.right - grid_left) // pitch + 1,
                                  (frame.top - grid_bottom) // pitch + 1))

# Cells that draw metal above Metal1 are macros and pads, and fill keeps clear
# of them on every layer they draw. Standard cells draw Metal1 alone, and only
# their shapes are kept clear.
macros = [child for child in design_cells
          if any(not layout.cell(child).bbox_per_layer(layer(mark)).empty() for mark in MACRO_MARKS)]
for metal in METALS:
    drawn = layer(metal)
    fill_layer = layer((metal[0], 22))
    owners = pya.Region()
    for child in macros:
        cell = layout.cell(child)
        if cell.bbox_per_layer(drawn).empty():
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                owners.insert(parent.child_inst().bbox())
    allowed = inside - owners.sized(um(METAL_KEEP))

    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.frame = frame.to_dtype(dbu)
    tiles.tile_origin(grid_left * dbu, grid_bottom * dbu)
    tiles.tile_size(METAL_TILE, METAL_TILE)
    tiles.tile_border(METAL_PITCH, METAL_PITCH)
    for name, datatype in (("wires", 0), ("pins", 2), ("filled", 22), ("no_fill", 23), ("slits", 24)):
        tiles.input(name, top.begin_shapes_rec(layer((metal[0], datatype))))
    tiles.input("trans", top.begin_shapes_rec(layer(TRANS)))
    tiles.input("no_metal_fill", top.begin_shapes_rec(layer(NO_METAL_FILL)))
    tiles.input("allowed", allowed)
    for name, (grid, grid_layer) in grid_layers.items():
        tiles.input(name, grid_layout, grid, grid_layer)
    tiles.output("fill", layout, scratch.cell_index(), fill_layer)
    tiles.var("keep", um(METAL_KEEP))
    tiles.var("trans_keep", um(TRANS_KEEP))
    tiles.var("width", um(METAL_WIDTH))
    tiles.var("half_width", um(METAL_WIDTH) // 2)
    tiles.var("gap", um(METAL_GAP))
    tiles.queue("""
      var taken = (wires + pins + filled + slits).sized(keep) + trans.sized(trans_keep) + no_fill + no_metal_fill;
      var free = (_tile & allowed) - taken;
      var open = squares.inside(free);
      var gaps = (free - open.sized(keep)).sized(-half_width).sized(half_width) & cells;
      var pieces = gaps.sized(-half_width).sized(half_width).rectilinear.inside(free);
      var faults = pieces.width_check(width).polygons(1) + pieces.space_check(gap).polygons(1);
      _output(fill, open + pieces.not_interacting(faults));
    """)
    tiles.execute("seal_fill: metal fill %d/%d" % metal)
    added_fill = pya.Region(scratch.shapes(fill_layer))
    print("seal_fill: layer %d/%d, %d pieces, %.3f mm2 added, %d cells kept clear, %.0f s"
          % (metal[0], metal[1], added_fill.count(), added_fill.area() * dbu * dbu * 1e-6, owners.count(),
             time.time() - started))

# FLATTEN
# Seal ring, metal fill and our tiles become shapes of the top cell, so that
# the GDS holds only the cells of the database.
for index in layout.layer_indexes():
    shapes = pya.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells(added_cells)
    top.shapes(index).insert(shapes)
    top.shapes(index).insert(pya.RecursiveShapeIterator(layout, scratch, index))
for index in added_cells:
    layout.delete_cell_rec(index)
layout.delete_cell_rec(scratch.cell_index())
if len(layout.top_cells()) != 1:
    raise RuntimeError("seal_fill: cells are left beside %s" % top.name)

layout.write(output)
print("seal_fill: wrote %s in %.0f s" % (output, time.time() - started))
