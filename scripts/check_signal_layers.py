#!/usr/bin/env python3
"""Signal layers of the final DEF: no signal wire above the top routing layer,
and no port shape above it except on a bond pad.

  check_signal_layers.py DEF TOP_LAYER

The ports of a padded chip have their pins on the bond pads, whose metal
reaches the top layers by design; every other shape of a signal net must stay
at or below TOP_LAYER.
"""
import re
import sys

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def fail(text):
    print(f"FAIL check-signal-layers: {text}")
    sys.exit(1)


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    path, top = argv[1], argv[2]
    if top not in LAYERS:
        fail(f"unknown top layer {top}")
    above = set(LAYERS[LAYERS.index(top) + 1:])

    section = None
    bond_pads = []
    ports = []
    port = None
    wires = {layer: 0 for layer in LAYERS}
    high_wires = []
    net = None
    seen = set()
    try:
        text = open(path)
    except OSError as error:
        fail(str(error))
    with text:
        for line in text:
            head = line.split(None, 1)[0] if line.strip() else ''
            if head in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = head
                seen.add(head)
                continue
            if head == 'END':
                section = None
                continue
            if section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+bondpad_70x70\b.*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    bond_pads.append((int(match.group(2)), int(match.group(3))))
            elif section == 'PINS':
                match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)', line)
                if match:
                    port = {'name': match.group(1), 'supply': re.search(r'USE\s+(POWER|GROUND)', match.group(3)) is not None, 'shapes': []}
                    ports.append(port)
                match = re.search(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and port is not None:
                    port['shapes'].append([match.group(1)] + [int(v) for v in match.groups()[1:]])
                match = re.search(r'\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and port is not None and port['shapes']:
                    x, y = int(match.group(1)), int(match.group(2))
                    for shape in port['shapes']:
                        if len(shape) == 5:
                            shape.extend([x, y])
            elif section == 'NETS':
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    net = match.group(1)
                for layer in re.findall(r'(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)', line):
                    if layer in wires:
                        wires[layer] += 1
                        if layer in above:
                            high_wires.append((net, layer))
    for needed in ('COMPONENTS', 'PINS', 'NETS'):
        if needed not in seen:
            fail(f"{path} has no {needed} section")
    if sum(wires.values()) == 0:
        fail(f"{path} holds no routed signal wire")

    # Bond pads are 70 um squares placed by their lower-left corner; DEF units are 1/1000 um.
    def on_bond_pad(x, y):
        return any(bx <= x <= bx + 70000 and by <= y <= by + 70000 for bx, by in bond_pads)

    stray_ports = []
    high_ports = 0
    for entry in ports:
        if entry['supply']:
            continue
        for shape in entry['shapes']:
            if shape[0] not in above:
                continue
            high_ports += 1
            x = shape[5] + (shape[1] + shape[3]) // 2
            y = shape[6] + (shape[2] + shape[4]) // 2
            if not on_bond_pad(x, y):
                stray_ports.append(f"{entry['name']} on {shape[0]} at ({x / 1000:.1f}, {y / 1000:.1f}) um")

    counts = ', '.join(f"{layer} {wires[layer]}" for layer in LAYERS)
    print(f"check-signal-layers: signal wire segments by layer: {counts}")
    print(f"check-signal-layers: {high_ports} signal port shapes above {top}, on {len(bond_pads)} bond pads")
    errors = []
    if high_wires:
        errors.append(f"{len(high_wires)} signal wire segments above {top}, e.g. "
                      + ', '.join(f"{n} on {layer}" for n, layer in high_wires[:5]))
    if stray_ports:
        errors.append(f"{len(stray_ports)} port shapes above {top} off the bond pads: " + ', '.join(stray_ports[:5]))
    if errors:
        fail('; '.join(errors))
    print(f"PASS check-signal-layers: no signal wire above {top}; port shapes above it lie on bond pads only")


if __name__ == '__main__':
    main(sys.argv)
