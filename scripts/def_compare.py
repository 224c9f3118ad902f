"""Compares the placement of two DEF files and lists the nets whose pins or wires differ.

Fails when a component is added or removed, or changes its master, status,
place or orientation, or when the die area differs. Nets are reported, not judged.
"""
import argparse
import hashlib
import re
import sys

TOKENS = re.compile(r'\(|\)|[^\s()]+')


def statements(path, section):
    """Yields the statements of a DEF section, each a list of tokens without the ';'."""
    inside = False
    tokens = []
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith(section + ' '):
                    inside = True
                continue
            if line.startswith('END ' + section):
                return
            tokens.extend(TOKENS.findall(line))
            while ';' in tokens:
                end = tokens.index(';')
                yield tokens[:end]
                tokens = tokens[end + 1:]
    if not inside:
        raise SystemExit(f'def_compare: {path} has no {section} section')
    raise SystemExit(f'def_compare: {path} ends inside its {section} section')


def die_area(path):
    with open(path) as source:
        for line in source:
            if line.startswith('DIEAREA'):
                return line.split()
            if line.startswith('COMPONENTS'):
                break
    raise SystemExit(f'def_compare: {path} has no DIEAREA')


def components(path):
    placed = {}
    for tokens in statements(path, 'COMPONENTS'):
        if len(tokens) < 3 or tokens[0] != '-':
            raise SystemExit(f'def_compare: unread component in {path}: {" ".join(tokens[:8])}')
        name, master = tokens[1], tokens[2]
        place = ('UNPLACED',)
        for status in ('PLACED', 'FIXED', 'COVER'):
            if status in tokens:
                at = tokens.index(status)
                if tokens[at + 1] != '(' or tokens[at + 4] != ')':
                    raise SystemExit(f'def_compare: unread place of {name} in {path}')
                place = (status, tokens[at + 2], tokens[at + 3], tokens[at + 5])
        placed[name] = (master, place)
    return placed


def route_figures(tokens):
    """Wire length in database units, the layers that carry wire, and the vias of a net's routing."""
    length = 0
    layers = set()
    vias = 0
    at = 0
    while at < len(tokens):
        if tokens[at] not in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
            at += 1
            continue
        layer = tokens[at + 1]
        at += 2
        last = None
        while at < len(tokens) and tokens[at] not in ('NEW', '+'):
            if tokens[at] == 'RECT':
                layers.add(layer)
                at += 7
            elif tokens[at] == '(':
                end = tokens.index(')', at)
                values = tokens[at + 1:end]
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                    layers.add(layer)
                last = (x, y)
                at = end + 1
            elif tokens[at] in ('TAPERRULE', 'STYLE', 'MASK'):
                at += 2
            elif tokens[at] in ('TAPER', 'VIRTUAL') or tokens[at].isdigit():
                at += 1
            else:
                vias += 1
                at += 1
    return length, layers, vias


def nets(path):
    found = {}
    for tokens in statements(path, 'NETS'):
        if len(tokens) < 2 or tokens[0] != '-':
            raise SystemExit(f'def_compare: unread net in {path}: {" ".join(tokens[:8])}')
        name = tokens[1]
        pins = []
        at = 2
        while at < len(tokens) and tokens[at] == '(':
            end = tokens.index(')', at)
            pins.append(' '.join(tokens[at + 1:end]))
            at = end + 1
        route = tokens[at:]
        length, layers, vias = route_figures(route)
        found[name] = (tuple(sorted(pins)), hashlib.sha256(' '.join(route).encode()).hexdigest(), length, layers, vias)
    return found


def main(argv):
    parser = argparse.ArgumentParser(description='Compares the placement of two DEF files.')
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--units', type=int, default=1000, help='database units per micron')
    args = parser.parse_args(argv[1:])

    failed = False
    if die_area(args.start) != die_area(args.final):
        print(f'def_compare: FAIL die area {" ".join(die_area(args.start))} against {" ".join(die_area(args.final))}')
        failed = True

    before = components(args.start)
    after = components(args.final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f'def_compare: components {len(before)} and {len(after)}; added {len(added)}, removed {len(removed)}, '
          f'changed {len(changed)}')
    for name in added[:10]:
        print(f'def_compare: FAIL added {name} {after[name][0]} {" ".join(after[name][1])}')
    for name in removed[:10]:
        print(f'def_compare: FAIL removed {name} {before[name][0]} {" ".join(before[name][1])}')
    for name in changed[:10]:
        print(f'def_compare: FAIL changed {name} {before[name][0]} {" ".join(before[name][1])} to '
              f'{after[name][0]} {" ".join(after[name][1])}')
    failed = failed or bool(added or removed or changed)

    # NETS
    start_nets = nets(args.start)
    final_nets = nets(args.final)
    connected = sorted(name for name in set(start_nets) | set(final_nets)
                       if start_nets.get(name, (None,))[0] != final_nets.get(name, (None,))[0])
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][0] == final_nets[name][0] and start_nets[name][1] != final_nets[name][1])
    print(f'def_compare: nets {len(start_nets)} and {len(final_nets)}; {len(connected)} with other pins, '
          f'{len(rerouted)} more with other wires')
    for label, names in (('pins', connected), ('wires', rerouted)):
        wire_before = sum(start_nets[name][2] for name in names if name in start_nets) / args.units
        wire_after = sum(final_nets[name][2] for name in names if name in final_nets) / args.units
        layers = sorted(set().union(*[final_nets[name][3] for name in names if name in final_nets]))
        vias = sum(final_nets[name][4] for name in names if name in final_nets)
        print(f'def_compare: nets with other {label}: wire {wire_before:.1f} um before, {wire_after:.1f} um after; '
              f'wire on {" ".join(layers) or "no layer"}; {vias} vias')
        for name in names[:20]:
            pins_before = ' '.join(start_nets[name][0]) if name in start_nets else 'none'
            pins_after = ' '.join(final_nets[name][0]) if name in final_nets else 'none'
            wire = final_nets[name][2] / args.units if name in final_nets else 0.0
            print(f'def_compare:   {name}: {pins_before} -> {pins_after}; {wire:.1f} um on '
                  f'{" ".join(sorted(final_nets[name][3])) if name in final_nets else "none"}')

    print(f'def_compare: {"FAIL" if failed else "PASS"} placement')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
