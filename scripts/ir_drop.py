#!/usr/bin/env python3
"""Static IR drop per rail, as the sign-off run's grid analysis reported it.

  ir_drop.py SIGNOFF_IR_FOLDER

Reads the report of each rail (RAIL.log) and prints its figures as they
stand. Nothing is computed again.
"""
import pathlib
import re
import sys

FIELDS = {
    'Net': 'rail',
    'Total power': 'power',
    'Supply voltage': 'supply',
    'Worstcase IR drop': 'worst',
    'Average IR drop': 'average',
    'Percentage drop': 'percent',
}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_rail(path):
    figures = {}
    inside = False
    for line in open(path):
        if line.startswith('########## IR report'):
            inside = True
            continue
        if inside and line.startswith('######'):
            break
        match = re.match(r'^([A-Za-z ]+?)\s*:\s*(\S+)', line)
        if inside and match and match.group(1) in FIELDS:
            figures[FIELDS[match.group(1)]] = match.group(2)
    missing = [name for name in FIELDS.values() if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)} in its IR report")
    return figures


def main(argv):
    if len(argv) != 2:
        fail("usage: " + __doc__.strip().splitlines()[2].strip())
    folder = pathlib.Path(argv[1])
    logs = sorted(path for path in folder.glob('*.log') if path.stem.isupper())
    if not logs:
        fail(f"no rail report in {folder}")
    print("rail   power (W)   worst drop (mV)   average drop (mV)   worst drop (%)")
    for path in logs:
        rail = read_rail(path)
        print(f"{rail['rail']:5s}  {float(rail['power']):9.4f}   {float(rail['worst']) * 1e3:15.2f}   "
              f"{float(rail['average']) * 1e3:17.2f}   {float(rail['percent']):14.2f}")


if __name__ == '__main__':
    main(sys.argv)
