#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

import numpy

PREFIX = "spare_"
LOGIC_CLASS = "CORE"


def fail(message):
    print(f"FAIL spare-cells: {message}")


# FLOW SETTINGS
# The grid and the mix of a group are read from the flow script that makes
# the groups, so that the two never disagree.
def read_settings(path):
    text = open(path).read()
    columns = re.search(r"^set spare_columns (\d+)", text, re.M)
    rows = re.search(r"^set spare_rows (\d+)", text, re.M)
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.M | re.S)
    if not (columns and rows and mix):
        raise SystemExit(f"FAIL spare-cells: no grid or mix found in {path}")
    words = mix.group(1).split()
    if len(words) % 3:
        raise SystemExit(f"FAIL spare-cells: the mix in {path} is not a list of name, cell and tie")
    cells = [(name, cell, tie) for name, cell, tie in zip(words[0::3], words[1::3], words[2::3]) if name != "|"]
    return int(columns.group(1)), int(rows.group(1)), cells


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                masters[words[1]] = master
                pin = None
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and master is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    key = "inputs" if pin["direction"] == "INPUT" else "outputs"
                    master[key].append(pin["name"])
                pin = None
    return masters, sites


# DEF
# Components with their place, the rows, and the connections of every net
# that touches a spare cell or carries the spare prefix. Only the head of a
# net, up to its first '+', is read.
def read_def(path):
    unit = 1000.0
    rows = []
    components = {}
    nets = {}
    section = None
    words = []
    reading = False
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS" and fields[1] == "DISTANCE":
                    unit = float(fields[3])
                elif fields[0] == "ROW":
                    rows.append((fields[2], float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1] == section:
                section = None
                continue
            if fields[0] == "-":
                words = []
                reading = True
            if reading:
                for field in fields:
                    if section == "NETS" and field in ("+", ";"):
                        reading = False
                        break
                    words.append(field)
            if fields[-1] != ";":
                continue
            reading = False
            if section == "COMPONENTS":
                status, x, y, orient = None, 0.0, 0.0, ""
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                        if word != "UNPLACED":
                            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                components[words[1]] = (words[2], status, x / unit, y / unit, orient)
            else:
                connections = [(words[index + 1], words[index + 2]) for index in range(2, len(words) - 3, 4)
                               if words[index] == "("]
                if words[1].startswith(PREFIX) or any(inst.startswith(PREFIX) for inst, _ in connections):
                    nets[words[1]] = connections
    return unit, rows, components, nets


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a final DEF as a reStructuredText table.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/spare_cells.tcl")
    parser.add_argument("--run", default="", help="the run or commit that made the DEF, named in the text")
    parser.add_argument("--step", type=float, default=2.0, help="lattice step in um for the distance bound")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    columns, grid_rows, mix = read_settings(args.settings)
    masters, sites = read_lefs(args.lef)
    unit, rows, components, nets = read_def(args.def_file)
    errors = []

    for name, cell, tie in mix:
        if cell not in masters:
            raise SystemExit(f"FAIL spare-cells: {cell} of the mix is in none of the LEF files")
    if not rows:
        raise SystemExit(f"FAIL spare-cells: no rows in {args.def_file}")

    # GROUPS
    expected = {}
    for column in range(columns):
        for row in range(grid_rows):
            for name, cell, tie in mix:
                expected[f"{PREFIX}{column:02d}_{row:02d}_{name}"] = (column, row, name, cell, tie)

    spare_components = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    for name in sorted(set(spare_components) - set(expected)):
        errors.append(f"{name} belongs to no group of the {columns} x {grid_rows} grid")
    for name in sorted(set(expected) - set(spare_components)):
        errors.append(f"{name} ({expected[name][3]}) is missing")
    for name in sorted(set(expected) & set(spare_components)):
        master, status, _, _, _ = spare_components[name]
        if master != expected[name][3]:
            errors.append(f"{name} is {master}, expected {expected[name][3]}")
        if status != "FIXED":
            errors.append(f"{name} is {status}, expected FIXED")

    # TIES
    # Each tie net holds exactly its tie cell's output and the inputs of the
    # cells given to it; every other pin of a spare cell stays open.
    wanted_nets = {}
    for name, (column, row, short, cell, tie) in expected.items():
        if tie == "-":
            continue
        net = f"{PREFIX}{column:02d}_{row:02d}_{tie}"
        pins = masters[cell]["outputs"] if cell == "sg13g2_tielo" else masters[cell]["inputs"]
        wanted_nets.setdefault(net, set()).update((name, pin) for pin in pins)
    for net, pins in sorted(wanted_nets.items()):
        found = set(nets.get(net, []))
        if net not in nets:
            errors.append(f"tie net {net} is missing")
            continue
        for inst, pin in sorted(pins - found):
            errors.append(f"{inst} {pin} is not on {net}")
        for inst, pin in sorted(found - pins):
            errors.append(f"{net} also reaches {inst} {pin}")
    for net, connections in sorted(nets.items()):
        if net in wanted_nets:
            continue
        for inst, pin in connections:
            if inst.startswith(PREFIX):
                errors.append(f"{inst} {pin} is wired to {net}")

    if errors:
        for error in errors[:40]:
            fail(error)
        if len(errors) > 40:
            fail(f"and {len(errors) - 40} more")
        fail(f"{len(errors)} fault{'' if len(errors) == 1 else 's'} in the spare cells of {args.def_file}")
        return 1

    # POSITIONS
    groups = {}
    for name, (column, row, short, cell, tie) in expected.items():
        _, _, x, y, _ = spare_components[name]
        width, height = masters[cell]["size"]
        box = groups.setdefault((column, row), [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    centres = {key: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for key, box in groups.items()}

    # DISTANCE BOUND
    # The largest distance, along the routing directions, from a point of the
    # core to the nearest group centre, on a lattice and rounded up by one
    # step to cover the points between.
    site_height = {site: size[1] for site, size in sites.items()}
    core_x0 = min(row[1] for row in rows) / unit
    core_y0 = min(row[2] for row in rows) / unit
    core_x1 = max(row[1] + row[3] * row[4] for row in rows) / unit
    core_y1 = max(row[2] / unit + site_height.get(row[0], 0.0) for row in rows)
    points_x = numpy.arange(core_x0, core_x1 + args.step / 2, args.step)
    centre_x = numpy.array([centre[0] for centre in centres.values()])
    centre_y = numpy.array([centre[1] for centre in centres.values()])
    bound = 0.0
    for y in numpy.arange(core_y0, core_y1 + args.step / 2, args.step):
        distance = numpy.abs(points_x[:, None] - centre_x[None, :]) + numpy.abs(y - centre_y[None, :])
        bound = max(bound, float(distance.min(axis=1).max()))
    bound += args.step
    step_x = (core_x1 - core_x0) / columns
    step_y = (core_y1 - core_y0) / grid_rows

    # SHARE
    logic = [entry for entry in components.values() if masters.get(entry[0], {}).get("class") == LOGIC_CLASS]
    logic_area = sum(masters[entry[0]]["size"][0] * masters[entry[0]]["size"][1] for entry in logic)
    spare_area = sum(masters[entry[0]]["size"][0] * masters[entry[0]]["size"][1]
                     for entry in spare_components.values())
    cell_share = 100.0 * len(spare_components) / len(logic)
    area_share = 100.0 * spare_area / logic_area

    print(f"PASS spare-cells: {len(groups)} groups of {len(mix)} cells, {len(spare_components)} cells, "
          f"{cell_share:.2f}% of {len(logic)} standard cells and {area_share:.2f}% of their "
          f"{logic_area:.0f} um2; every core point within {bound:.0f} um of a group centre")

    if not args.output:
        return 0

    # PAGE
    source = f"the final DEF of {args.run}" if args.run else "the final DEF"
    summary = (
        f"The core holds {len(groups)} spare-cell groups, one in each tile of a "
        f"{columns} x {grid_rows} grid of {step_x:.1f} x {step_y:.1f} um, moved off the SRAMs, "
        f"their halos and the ring openings to the nearest free rows. Every point of the core "
        f"lies within {bound:.0f} um of a group's centre, measured along x plus y. The "
        f"{len(spare_components):,} spare cells are {cell_share:.2f}% of the "
        f"{len(logic):,} standard cells and {area_share:.2f}% of their area "
        f"({spare_area:,.0f} of {logic_area:,.0f} um2). Positions are from {source}.")
    naming = (
        "Every group holds the same cells, each named ``spare_<column>_<row>_<cell>``, with "
        "the column counted from the west and the row from the south edge of the core. "
        "The cells are placed fixed, their inputs are held low through the group's "
        "tie nets ``spare_<column>_<row>_low<n>``, and their outputs are open.")
    lines = [
        ".. Generated by scripts/spare_cells.py from the final DEF with make spare-doc.",
        "   Do not edit by hand.",
        "",
        textwrap.fill(summary, 78),
        "",
        textwrap.fill(naming, 78),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 14 20 30",
        "",
        "   * - cell",
        "     - library cell",
        "     - inputs",
    ]
    for name, cell, tie in mix:
        if cell == "sg13g2_tielo":
            use = f"drives ``{tie}``"
        elif cell == "sg13g2_tiehi":
            use = "output open, a constant one for a fix"
        else:
            use = f"{', '.join(masters[cell]['inputs'])} on ``{tie}``"
        lines += [f"   * - ``{name}``", f"     - {cell}", f"     - {use}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 20 14 14 10",
        "",
        "   * - group",
        "     - centre x (um)",
        "     - centre y (um)",
        "     - cells",
    ]
    for (column, row), (x, y) in sorted(centres.items()):
        lines += [f"   * - ``{PREFIX}{column:02d}_{row:02d}``", f"     - {x:.2f}", f"     - {y:.2f}",
                  f"     - {len(mix)}"]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
