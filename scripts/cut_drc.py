"""The kit's DRC decks on cuts of the final GDS round the I/O cells and SRAMs.

The sign-off command reads no cut inside a pad and takes the kit's macros as
black boxes, so the chip's own shapes over them (supply vias onto pad rails,
bond pads and SRAM bars, straps, fill) are judged here: the kit's main deck
(ihp-sg13g2.drc) and its extra rules (sg13g2_maximal.drc), both through the
kit's run_drc.py, on a GDS that holds only those areas.

Windows: the ring from the die edge to the inner edge of the I/O cells and
bond pads grown by IO_GAP, and each SRAM grown by SRAM_GAP. IO_GAP ends in
the gap between the pads and the core ring, SRAM_GAP inside the SRAMs' halo,
so that only wires and fill cross a window's edge; a cell instance across an
edge is a fault of the cut and fails the check. The clipped wires and fill
make markers on the edge: such a marker within EDGE of a window's edge (not
the die's) is listed and not counted.

Parts: the die is split into tiles of about TILE, and the windows inside
each tile, grown by OVERLAP, are cut and run on their own, THREADS runs at a
time; a part's marker counts only where its centre lies in its own tile, so
the edges between parts, OVERLAP away, judge nothing. The counted markers are
written in full to OUT_DIR/counted.txt.

Markers: each is placed in the chip's coordinates, once for each placement
of the cell that the deck reports it in. The same cut of a reference that
holds only the kit's cells, as the chip places them, is run too: a marker
that the reference has as well (the same rule over the same place) comes of
the kit's layout and its placement (the bond pad against its I/O cell breaks
Pad.fR) and is listed, not counted. A marker of a rule that needs the whole
seal ring (WHOLE_RING) is listed, not counted: no part holds the ring, and
the sign-off's drc runs those rules on the die. Every other marker counts.
Density is left out (the cut is no die). A run that ends without its full
report is run again, up to RUNS times (run_decks).

Usage: python cut_drc.py GDS OUT_DIR THREADS [X1,Y1,X2,Y2]
With a box (um), only the windows' part inside it is cut and run, and the
check that no cell crosses a window's edge is left out (the box's edges cross
cells); make cut-drc-fails runs so round its planted fault.
Exit 0 only when both decks ran and no marker counts.
"""
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

IO_GAP = 4.0
SRAM_GAP = 10.0
EDGE = 2.0
TILE = 560.0
OVERLAP = 50.0
PLACEMENTS = 200000
RUNS = 3
# Rules that need the whole seal ring, which no part holds: Seal.n wants the
# Passiv ring round it unbroken, and every part cuts it open. The sign-off's
# drc runs them on the whole die.
WHOLE_RING = {"Seal.n"}
KIT_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler\d|sg13g2_Corner|bondpad_|RM_IHPSG13_)")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")
VIA_CELLS = re.compile(r"^(VIA_|via\d)")
DECKS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")

started = time.time()
faults = []


def log(text):
    print("cut-drc: %s (%.0f s)" % (text, time.time() - started), flush=True)


def fail(text):
    faults.append(text)
    print("FAIL cut-drc: %s" % text, flush=True)


gds, out, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
part = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None
if part is not None and len(part) != 4:
    sys.exit("FAIL cut-drc: the box %s is not X1,Y1,X2,Y2" % sys.argv[4])
# Every run starts from an empty folder, so that no report of an earlier run is read.
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    sys.exit("FAIL cut-drc: %s has %d top cells" % (gds, len(layout.top_cells())))
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# WINDOWS
io_boxes = db.Region()
sram_boxes = db.Region()
kit_masters = set()
for inst in top.each_inst():
    name = inst.cell.name
    if not KIT_CELLS.search(name):
        continue
    kit_masters.add(inst.cell_index)
    if SRAM_CELLS.search(name):
        sram_boxes.insert(inst.bbox().enlarged(um(SRAM_GAP), um(SRAM_GAP)))
    else:
        io_boxes.insert(inst.bbox().enlarged(um(IO_GAP), um(IO_GAP)))
io_boxes.merge()
holes = db.Region()
for polygon in io_boxes.each():
    for hole in range(polygon.holes()):
        holes.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if holes.count() != 1:
    sys.exit("FAIL cut-drc: the I/O cells of %s leave %d inner areas, not one ring" % (gds, holes.count()))
die = db.Region(top.bbox())
windows = (die - holes) + sram_boxes
windows.merge()
if part is not None:
    windows = windows & db.Region(db.Box(*[um(value) for value in part]))
    if windows.is_empty():
        sys.exit("FAIL cut-drc: the box %s holds no window" % sys.argv[4])
    log("only the part of the windows inside the box %s um is cut; no cell crossing is checked" % sys.argv[4])
log("%d windows, %.3f mm2 of %.3f mm2, %d SRAMs" % (windows.count(), windows.area() * dbu * dbu * 1e-6,
                                                  die.area() * dbu * dbu * 1e-6, sram_boxes.count()))

# No cell instance may cross a window's edge; via cells are wires.
crossing = {}
for inst in top.each_inst() if part is None else []:
    if VIA_CELLS.search(inst.cell.name):
        continue
    box = db.Region(inst.bbox().enlarged(-1, -1))
    if box.is_empty():
        continue
    if not box.inside(windows).is_empty() or not box.outside(windows).is_empty():
        continue
    crossing[inst.cell.name] = crossing.get(inst.cell.name, 0) + inst.size()
if crossing:
    fail("%d cell instances cross a window's edge: %s" % (sum(crossing.values()), ", ".join(
        "%s x%d" % item for item in sorted(crossing.items())[:10])))

# PARTS
# The die is split into tiles of about TILE; each part is the windows inside
# a tile grown by OVERLAP, and a part's markers count only where their centre
# lies in its own tile, so that the clipped edges between parts, OVERLAP away,
# judge nothing. The parts run side by side, each through run_drc.py on one
# core, the chip's cut and the kit cells' cut apart.
die_box = top.bbox()
columns = max(1, int(round(die_box.width() * dbu / TILE)))
rows = max(1, int(round(die_box.height() * dbu / TILE)))
xs = [die_box.left + die_box.width() * column // columns for column in range(columns)] + [die_box.right + 1]
ys = [die_box.bottom + die_box.height() * row // rows for row in range(rows)] + [die_box.top + 1]
parts = []
for column in range(columns):
    for row in range(rows):
        tile = db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
        if (windows & db.Region(tile)).is_empty():
            continue
        area = windows & db.Region(tile.enlarged(um(OVERLAP), um(OVERLAP)))
        parts.append({"name": "part_%d_%d" % (column, row), "tile": tile, "area": area.area(),
                      "boxes": [polygon.bbox() for polygon in area.decompose_trapezoids_to_region().each()]})

# CUT
# The chip's cut, and the same cut of a reference that holds the kit's cells
# alone, placed as in the chip, without any shape or cell of the chip's own.
reference = db.Layout()
reference.read(gds)
reference_chip = reference.top_cell()
reference_top = reference.create_cell(top.name + "_kit")
kit_count = 0
for inst in reference_chip.each_inst():
    if KIT_CELLS.search(inst.cell.name):
        reference_top.insert(inst.cell_inst)
        kit_count += 1


def write_cut(source, source_top, boxes, name, path):
    pieces = source.multi_clip(source_top.cell_index(), boxes)
    cut_top = source.create_cell(name)
    for piece in pieces:
        cut_top.insert(db.CellInstArray(piece, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(cut_top.cell_index())
    source.write(path, options)
    # The clipped cells are used by this cut alone.
    source.prune_cell(cut_top.cell_index(), -1)


jobs = []
for part in sorted(parts, key=lambda part: -part["area"]):
    folder = os.path.join(out, part["name"])
    os.makedirs(folder)
    for kind, source, source_top in (("chip", layout, top), ("kit", reference, reference_top)):
        path = os.path.join(folder, kind + ".gds")
        cell = "%s_%s_%s" % (top.name, kind, part["name"])
        write_cut(source, source_top, part["boxes"], cell, path)
        jobs.append((path, cell, os.path.join(folder, kind)))
log("%d parts of tiles %dx%d grown %.0f um, each cut of the chip and of the %d kit cells alone written"
    % (len(parts), columns, rows, OVERLAP, kit_count))


def run_decks(jobs):
    """run_drc.py on each cut, THREADS at a time on the first THREADS cores that this process may use.

    A run that ends without its full report is run again from an empty
    folder, up to RUNS times in all, each log kept before the next: KLayout
    0.30.8 has crashed (signal 11, as it freed its layouts) after the extra
    rules had ended, in one to three of the 72 runs of each try on one
    build, and twice in a row on one run. The last miss is left for
    read_markers to fail.
    """
    cores = ",".join(str(core) for core in sorted(os.sched_getaffinity(0))[:threads])
    waiting, running = [(job, 1) for job in jobs], []
    while waiting or running:
        while waiting and len(running) < threads:
            (path, cell, run_dir), attempt = waiting.pop(0)
            shutil.rmtree(run_dir, ignore_errors=True)
            stream = open(run_dir + ".log", "w" if attempt == 1 else "a")
            command = ["taskset", "-c", cores, sys.executable, os.path.join(DECKS, "run_drc.py"), "--path=" + path,
                       "--topcell=" + cell, "--run_dir=" + run_dir, "--no_density", "--mp=1"]
            running.append((subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT), stream,
                            (path, cell, run_dir), attempt))
        for entry in list(running):
            process, stream, job, attempt = entry
            if process.poll() is None:
                continue
            stream.close()
            running.remove(entry)
            names = os.listdir(job[2]) if os.path.isdir(job[2]) else []
            if attempt < RUNS and not any(name.endswith("_full.lyrdb") for name in names):
                log("run again: %s ended with exit status %d and no full report (see %s.log)"
                    % (job[2], process.returncode, job[2]))
                waiting.append((job, attempt + 1))
        time.sleep(2)


def read_markers(run_dir, path, cell_name):
    """The markers of a finished run as (rule, box in the chip's coordinates, cell), each placement apart."""
    names = os.listdir(run_dir) if os.path.isdir(run_dir) else []
    reports = [name for name in names if name.endswith("_full.lyrdb")]
    deck_logs = [name for name in names if name.endswith(".log") and not name.startswith("drc_run_")]
    if (len(reports) != 1 or not any(name.endswith("_sg13g2_maximal.log") for name in deck_logs)
            or not any(name.endswith("_main.log") for name in deck_logs)):
        sys.exit("FAIL cut-drc: no full report, main log or extra-rules log in %s (see %s.log)" % (run_dir, run_dir))
    for name in deck_logs:
        with open(os.path.join(run_dir, name)) as stream:
            if not re.search(r"KLayout DRC run for .* completed in", stream.read()):
                sys.exit("FAIL cut-drc: the deck of %s did not complete (see %s)" % (name, run_dir))
    source = db.Layout()
    source.read(path)
    cut_top = source.cell(cell_name)
    root = ElementTree.parse(os.path.join(run_dir, reports[0])).getroot()
    index = {source.cell(number).name: number for number in range(source.cells())}
    placed = {}
    markers = []
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        where = item.find("cell").text.split(":")[0]
        numbers = []
        for value in item.find("values"):
            numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
        if len(numbers) < 2 or where not in index:
            sys.exit("FAIL cut-drc: a marker of %s in %s can't be placed: %s" % (rule, run_dir, ElementTree.tostring(item)))
        xs, ys = numbers[0::2], numbers[1::2]
        # One database unit round each, so that a marker of no width is a box too.
        box = db.Box(um(min(xs)), um(min(ys)), um(max(xs)), um(max(ys))).enlarged(1, 1)
        if where not in placed:
            cell = index[where]
            if cell == cut_top.cell_index():
                placed[where] = [db.ICplxTrans()]
            else:
                walk = db.RecursiveInstanceIterator(source, cut_top)
                walk.targets = [cell]
                placed[where] = []
                while not walk.at_end():
                    placed[where].append(walk.trans() * walk.inst_trans())
                    if len(placed[where]) > PLACEMENTS:
                        sys.exit("FAIL cut-drc: %s, which holds a marker of %s, is placed over %d times in %s"
                                 % (where, rule, PLACEMENTS, run_dir))
                    walk.next()
        for trans in placed[where]:
            markers.append((rule, box.transformed(trans), where))
    return markers


log("running both decks on %d cuts, %d at a time" % (len(jobs), threads))
run_decks(jobs)

# The cut's edges: the windows' edges that are not the die's.
band = db.Region()
for edge in (windows.edges() - die.edges()).each():
    band.insert(edge.bbox().enlarged(um(EDGE), um(EDGE)))
band.merge()


def by_rule(entries):
    rules = {}
    for rule, box, where in entries:
        rules.setdefault(rule, []).append((box, where))
    return rules


def boxes_region(boxes):
    region = db.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(box)
    return region


counted, on_edge, kit_own, whole_ring = [], [], [], []
chip_total = kit_total = 0
for part in parts:
    folder = os.path.join(out, part["name"])
    chip = read_markers(os.path.join(folder, "chip"), os.path.join(folder, "chip.gds"), "%s_chip_%s" % (top.name, part["name"]))
    kit = read_markers(os.path.join(folder, "kit"), os.path.join(folder, "kit.gds"), "%s_kit_%s" % (top.name, part["name"]))
    tile = part["tile"]
    chip = [marker for marker in chip if tile.left <= marker[1].center().x < tile.right
            and tile.bottom <= marker[1].center().y < tile.top]
    chip_total += len(chip)
    kit_total += len(kit)
    kit_areas = {rule: boxes_region([box.enlarged(5, 5) for box, where in entries])
                 for rule, entries in by_rule(kit).items()}
    for area in kit_areas.values():
        area.merged_semantics = True
    for rule, entries in by_rule(chip).items():
        region = boxes_region([box for box, where in entries])
        edge_boxes = {polygon.bbox() for polygon in region.interacting(band).each()}
        own_boxes = {polygon.bbox() for polygon in region.inside(kit_areas[rule]).each()} if rule in kit_areas else set()
        for box, where in entries:
            if rule in WHOLE_RING:
                whole_ring.append((rule, where, box))
            elif box in edge_boxes:
                on_edge.append((rule, where, box))
            elif box in own_boxes:
                kit_own.append((rule, where, box))
            else:
                counted.append((rule, where, box))
log("decks ended: %d markers on the chip's cuts in their own tiles, %d on the kit cells' cuts" % (chip_total, kit_total))


def summary(entries):
    rules = {}
    for rule, where, box in entries:
        rules.setdefault(rule, []).append((where, box))
    return rules


for title, entries in (("counted", counted), ("on a window's edge, not counted", on_edge),
                       ("as the kit cells alone make it, not counted", kit_own),
                       ("a rule of the whole seal ring, which no part holds, not counted", whole_ring)):
    for rule, places in sorted(summary(entries).items()):
        places.sort(key=lambda place: (place[1].center().x, place[1].center().y))
        shown = "; ".join("(%.3f, %.3f) in %s" % (box.center().x * dbu, box.center().y * dbu, where)
                          for where, box in places[:3])
        print("cut-drc: %s: %s x%d at %s%s" % (title, rule, len(places), shown, ", ..." if len(places) > 3 else ""))
with open(os.path.join(out, "counted.txt"), "w") as stream:
    for rule, where, box in sorted(counted, key=lambda entry: (entry[0], entry[2].left, entry[2].bottom)):
        stream.write("%s %.3f %.3f %.3f %.3f %s\n" % (rule, box.left * dbu, box.bottom * dbu, box.right * dbu,
                                                     box.top * dbu, where))
if counted:
    fail("%d markers of %d rules" % (len(counted), len(summary(counted))))
if faults:
    sys.exit(1)
print("PASS cut-drc: main and extra rules on %.3f mm2 round %d kit cells (I/O cells, bond pads, SRAMs), no marker "
      "counted (%d on window edges, %d as the kit cells alone make them, %d of rules of the whole seal ring), %.0f s"
      % (windows.area() * dbu * dbu * 1e-6, kit_count, len(on_edge), len(kit_own), len(whole_ring),
         time.time() - started))
