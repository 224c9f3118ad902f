#!/usr/bin/env python3
"""Prints the capacitance, coupling and currents of the clk_core trunk nets.

  trunk_currents.py REPORT SPEF VOLTS MHZ

REPORT holds the 'trunk' lines of scripts/clock_trunk.tcl and SPEF the
extraction that it wrote. Generates the current and coupling figures of the
clock trunk section of doc/plan.rst.

Each rising edge charges the wire and the input pins behind the driver with
Q = C * V, and each falling edge draws the same charge back, so the wire at
the driver carries an average of Q * f in either direction. Each edge's
current is taken as a triangle over the whole swing, which is the 20 to 80%
transition divided by 0.6. That gives a peak of 2 * Q / T and, over two edges
a period, an RMS current of Q * sqrt(8 * f / (3 * T)). The triangle gives
15% more RMS current than the flat pulse of an ideal ramp. The kit gives no
RMS or peak limit, so the RMS current is shown against the average limit.
"""
import sys
from collections import defaultdict

# Metal2 to Metal5 limits at 105 C for 11 years, from the process
# specification's table of maximum current densities: 0.6 mA for a line of
# 0.20 to 0.30 um, 2 mA/um above. The technology LEF gives 2 mA/um for all.
NARROW_LIMIT_MA = 0.6
NARROW_WIDTH_UM = 0.30
DENSITY_MA_PER_UM = 2.0
UPPER_LAYERS = ('Metal2', 'Metal3', 'Metal4', 'Metal5')


def spec_limit(width):
    if width <= NARROW_WIDTH_UM + 1e-6:
        return NARROW_LIMIT_MA
    return DENSITY_MA_PER_UM * width


def read_report(path):
    nets = []
    with open(path) as report:
        for line in report:
            if not line.startswith('trunk '):
                continue
            fields = line.split()
            if len(fields) != 18:
                sys.exit('FAIL trunk_currents: unparsed line: %s' % line.strip())
            layers = defaultdict(float)
            for item in fields[14].split(','):
                layer, width, length = item.split(':')
                layers[(layer, float(width))] += float(length)
            nets.append({'name': fields[1], 'rule': fields[3], 'driver': fields[5],
                         'pins': float(fields[7]), 'slew': max(float(fields[10]), float(fields[11])),
                         'layers': layers, 'gaps': fields[16]})
    if not nets:
        sys.exit('FAIL trunk_currents: no trunk lines in %s' % path)
    return nets


def read_spef(path, wanted):
    names = {}
    pins = {}
    unit = None
    nets = {}
    name = None
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*C_UNIT':
                unit = float(fields[1]) * {'PF': 1.0, 'FF': 1e-3}[fields[2].upper()]
            elif fields[0] == '*D_NET':
                name = names.get(fields[1], fields[1])
                current = None
                if name in wanted:
                    current = {'total': float(fields[2]) * unit, 'ground': 0.0, 'nodes': defaultdict(float)}
                    nets[name] = current
                section = None
            elif name is None and fields[0][:1] == '*' and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif fields[0] in ('*CONN', '*CAP'):
                section = fields[0]
            elif fields[0].startswith('*') and fields[0] != '*I' and fields[0] != '*P':
                section = None
            elif section == '*CONN':
                pins[fields[1]] = name
            elif section == '*CAP' and current is not None:
                if len(fields) == 3:
                    current['ground'] += float(fields[2]) * unit
                elif len(fields) == 4:
                    current['nodes'][fields[2]] += float(fields[3]) * unit
                else:
                    sys.exit('FAIL trunk_currents: unparsed capacitance line: %s' % line.strip())
    if unit is None:
        sys.exit('FAIL trunk_currents: no *C_UNIT in %s' % path)
    missing = sorted(set(wanted) - set(nets))
    if missing:
        sys.exit('FAIL trunk_currents: not in the SPEF: %s' % ' '.join(missing))

    # A coupling names a node of the other net: an inner node by the net's
    # own index, or a pin, whose net the *CONN sections give.
    for current in nets.values():
        current['neighbours'] = defaultdict(float)
        for node, value in current['nodes'].items():
            other = pins.get(node) or names.get(node.split(':')[0], node.split(':')[0])
            current['neighbours'][other] += value
    return nets


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    nets = read_report(argv[1])
    volts = float(argv[3])
    frequency = float(argv[4]) * 1e6
    spef = read_spef(argv[2], [net['name'] for net in nets])

    print('%-24s %-12s %7s %-10s %-11s %7s %7s %7s %7s %6s %7s %7s %7s %7s' % (
        'net', 'rule', 'wire um', 'width um', 'gap um', 'wire pF', 'cc pF', 'pins pF', 'C pF',
        'slew', 'avg mA', 'rms mA', 'peak mA', 'lim mA'))
    worst = None
    over = []
    for net in nets:
        capacitance = spef[net['name']]
        coupling = sum(capacitance['neighbours'].values())
        total = capacitance['total'] + net['pins']
        charge = total * 1e-12 * volts
        edge = net['slew'] * 1e-9 / 0.6
        average = charge * frequency * 1e3
        rms = charge * (8.0 * frequency / (3.0 * edge)) ** 0.5 * 1e3
        peak = 2.0 * charge / edge * 1e3
        upper = {width: length for (layer, width), length in net['layers'].items() if layer in UPPER_LAYERS}
        length = sum(net['layers'].values())
        if not upper:
            sys.exit('FAIL trunk_currents: %s has no wire on Metal2 to Metal5' % net['name'])
        main_width = max(upper, key=upper.get)
        limit = min(spec_limit(width) for width in upper)
        widths = '/'.join('%.2f' % width for width in sorted(upper))
        print('%-24s %-12s %7.0f %-10s %-11s %7.4f %7.4f %7.4f %7.4f %6.3f %7.4f %7.4f %7.3f %7.2f' % (
            net['name'], net['rule'], length, widths, net['gaps'], capacitance['total'], coupling, net['pins'], total,
            net['slew'], average, rms, peak, limit))
        if average > limit:
            over.append(net['name'])
        if worst is None or total > worst[1]:
            worst = (net, total, capacitance, coupling, average, rms, peak, main_width, min(upper))

    net, total, capacitance, coupling, average, rms, peak, main_width, narrowest = worst
    print('worst %s: C %.4f pF (wire %.4f, coupling %.4f, ground %.4f, pins %.4f) at %.2f V and %.0f MHz, '
          'slew %.3f ns: average %.4f mA, RMS %.4f mA, peak %.3f mA' % (
              net['name'], total, capacitance['total'], coupling, capacitance['ground'], net['pins'], volts,
              frequency / 1e6, net['slew'], average, rms, peak))
    for label, width in (('main', main_width), ('narrowest', narrowest)):
        spec = spec_limit(width)
        lef = DENSITY_MA_PER_UM * width
        print('worst %s: %s width %.2f um, limit %.2f mA (process specification) and %.2f mA (technology LEF), '
              'average %.0f%% and %.0f%%, RMS %.0f%% and %.0f%% of them' % (
                  net['name'], label, width, spec, lef, 100.0 * average / spec, 100.0 * average / lef,
                  100.0 * rms / spec, 100.0 * rms / lef))
    neighbours = sorted(capacitance['neighbours'].items(), key=lambda item: -item[1])
    print('worst %s: %d neighbours, largest %s' % (
        net['name'], len(neighbours),
        ', '.join('%s %.2f fF' % (name, value * 1e3) for name, value in neighbours[:5])))
    if over:
        sys.exit('FAIL trunk_currents: average current over the limit on %s' % ' '.join(over))


if __name__ == '__main__':
    main(sys.argv)
