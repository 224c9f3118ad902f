#!/usr/bin/env python3
"""Decoupling capacitance that the logic cells give by themselves.

Usage: decap_intrinsic.py FIGURES NETLIST LIBERTY [CORNER]

FIGURES is the output of scripts/decap_cap.sh, CORNER one of its decks
(decap_tt_1.2 by default). The Liberty input pin capacitance of every cell in
NETLIST is scaled by the ratio of quiet supply capacitance to input pin
capacitance on the cells that the deck measured, weighted by their counts.
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import fail, parse_liberty


def main(argv):
    if len(argv) not in (4, 5):
        fail("usage: " + __doc__.strip().splitlines()[2])
    figures, netlist, liberty = argv[1:4]
    corner = argv[4] if len(argv) == 5 else 'decap_tt_1.2'

    # Quiet supply capacitance in fF, the mean of the low and high input states.
    quiet = {}
    for line in open(figures):
        words = line.split()
        if len(words) == 5 and words[0] == corner and words[1] == 'capacitance_ff' and not words[2].startswith('decap'):
            quiet.setdefault('sg13g2_' + words[2], []).append(float(words[4]))
    quiet = {cell: sum(values) / len(values) for cell, values in quiet.items() if len(values) == 2}
    if not quiet:
        fail(f"{figures}: no quiet cell of {corner}")

    input_ff = {}
    for library in parse_liberty(liberty).find('library'):
        for cell in library.find('cell'):
            pins = [pin for pin in cell.find('pin') if pin.attrs.get('direction') == 'input']
            input_ff[cell.args[0]] = sum(float(pin.attrs.get('capacitance', 0)) for pin in pins) * 1e3
    counts = Counter(re.findall(r'^\s*(sg13g2_\w+)\s', open(netlist).read(), re.M))
    # The pad cells are not in the core cell Liberty and are left out.
    pads = sorted(cell for cell in counts if cell not in input_ff)
    if any(not cell.startswith('sg13g2_IOPad') for cell in pads):
        fail(f"{liberty}: no cell {', '.join(pads)}")
    for cell in pads:
        del counts[cell]
    for cell in quiet:
        if counts[cell] == 0 or input_ff.get(cell, 0) <= 0:
            fail(f"measured cell {cell} is not in the netlist or has no input capacitance")

    total_input = sum(input_ff[cell] * count for cell, count in counts.items())
    measured = sum(quiet[cell] * counts[cell] for cell in quiet)
    measured_input = sum(input_ff[cell] * counts[cell] for cell in quiet)
    ratio = measured / measured_input
    for cell in sorted(quiet):
        print(f"intrinsic: {cell:18s} {counts[cell]:7d} cells, input {input_ff[cell]:6.2f} fF, "
              f"quiet supply {quiet[cell]:6.2f} fF, ratio {quiet[cell] / input_ff[cell]:.2f}")
    print(f"intrinsic: {sum(counts.values())} cells, {total_input / 1e3:.1f} pF of Liberty input capacitance; "
          f"pad cells left out: {', '.join(pads) or 'none'}")
    print(f"intrinsic: ratio {ratio:.2f} over the {sum(counts[cell] for cell in quiet)} measured cells, "
          f"estimate {total_input * ratio / 1e3:.0f} pF at {corner}")


if __name__ == '__main__':
    main(sys.argv)
