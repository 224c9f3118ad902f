#!/usr/bin/env python3
"""Cells by unit from a synthesized netlist whose unit modules were kept apart.

Usage: count_cells.py NETLIST TOP [LIBERTY ...]

Each kept module (variants such as name$1 or name__hash count as one unit) is
counted with all its instances; cells of the modules above the units are listed
as the top's own. SRAMs and pads are counted apart from the cells, and areas
come from the Liberty files when given.
"""
import re
import sys
from collections import defaultdict


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            area = re.search(r'area\s*:\s*([\d.]+)', text[match.end():match.end() + 4000])
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    for line in open(path):
        line = line.split("//")[0]
        start = re.match(r"\s*module\s+(\\\S+|\S+?)\s*[(;]", line)
        if start:
            current = start.group(1).lstrip("\\")
            modules[current] = []
            statement = ""
            continue
        if re.match(r"\s*endmodule", line):
            current = None
            continue
        if current is None:
            continue
        statement += line
        if ";" in line:
            instance = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
            if instance and instance.group(1) not in ("wire", "input", "output", "inout", "assign", "reg"):
                modules[current].append(instance.group(1).lstrip("\\"))
            statement = ""
    return modules


def unit_of(module):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module)


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    areas = read_areas(sys.argv[3:])
    modules = read_modules(netlist)
    totals = defaultdict(lambda: [0, 0, 0, 0.0])   # instances, cells, flops, area
    apart = defaultdict(lambda: [0, 0.0])           # SRAMs and pads: count, area

    def walk(module, owner):
        for child in modules.get(module, []):
            if child in modules:
                totals[unit_of(child)][0] += 1
                walk(child, unit_of(child))
            elif child.startswith(("RM_IHPSG13_", "sg13g2_IOPad")):
                apart[child][0] += 1
                apart[child][1] += areas.get(child, 0.0)
            else:
                entry = totals[owner]
                entry[1] += 1
                if re.match(r"sg13g2_s?dfr", child):
                    entry[2] += 1
                entry[3] += areas.get(child, 0.0)

    totals[top][0] = 1
    walk(top, top)
    print(f"{'unit':<24}{'instances':>10}{'cells':>10}{'each':>8}{'flops':>8}{'area um2':>13}")
    cells = flops = 0
    area = 0.0
    for unit, (count, unit_cells, unit_flops, unit_area) in sorted(totals.items(), key=lambda item: -item[1][1]):
        each = unit_cells / count if count else 0
        print(f"{unit:<24}{count:>10}{unit_cells:>10}{each:>8.0f}{unit_flops:>8}{unit_area:>13.0f}")
        cells += unit_cells
        flops += unit_flops
        area += unit_area
    print(f"{'total':<24}{'':>10}{cells:>10}{'':>8}{flops:>8}{area:>13.0f}")
    print()
    for cell, (count, cell_area) in sorted(apart.items()):
        print(f"{cell:<40}{count:>6}{cell_area:>13.0f}")


if __name__ == "__main__":
    main()
