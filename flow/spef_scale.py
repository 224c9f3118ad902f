#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor.

  spef_scale.py IN.spef FACTOR OUT.spef

Resistances are kept. The extraction rules give nominal capacitance, and the
slow and fast corners are timed with it scaled up and down.
"""
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, factor, target = argv[1], float(argv[2]), argv[3]
    section = None
    scaled = 0
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                fields[2] = '%.6g' % (float(fields[2]) * factor)
                line = ' '.join(fields) + '\n'
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES') or line.startswith('*END') or line.startswith('*CONN'):
                section = None
            elif section == 'cap' and line.strip():
                fields = line.split()
                fields[-1] = '%.6g' % (float(fields[-1]) * factor)
                line = ' '.join(fields) + '\n'
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"spef_scale: no capacitance found in {source}")
    print(f"spef_scale: {scaled} capacitances of {source} scaled by {factor}")


if __name__ == '__main__':
    main(sys.argv)
