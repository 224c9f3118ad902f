#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate in a flat netlist.

  gate_share.py NETLIST.v LIB... [--min PERCENT] [--top N]

A flop counts as gated when an integrated clock gate (sg13g2_slgcp_1 or
sg13g2_lgcp_1) lies on the path from its clock pin back to a port, through
buffers, inverters and clock muxes. On a netlist after the clock tree, the
tree's buffers and inverters lie between the gates and the flops.
"""
import argparse
import collections
import re
import sys

GATES = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_cells(libraries):
    """Output pins of every cell, the clock pin of each flip-flop cell, and the buffers and inverters."""
    outputs = {}
    flops = {}
    buffers = set()
    for path in libraries:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = match.group(1), match.group(2)
            outputs.setdefault(name, set()).update(
                re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?', body))
            clock = re.search(r'\bff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*"?(\w+)"?', body)
            if clock:
                flops[name] = clock.group(1)
            inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input"?', body)
            functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
            if len(inputs) == 1 and len(functions) == 1 and 'three_state' not in body and \
                    functions[0].replace(' ', '') in (inputs[0], f'!({inputs[0]})', f'!{inputs[0]}', f"{inputs[0]}'"):
                buffers.add(name)
    if not flops:
        fail("no flip-flop cell found in " + ' '.join(libraries))
    return outputs, flops, buffers


INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')


def read_netlist(path, outputs):
    text = open(path).read()
    if re.search(r'^\s*assign\b', text, re.M):
        fail(f"{path} has assign statements, which this check does not follow")
    modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist is expected")
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {pin: (net or '').strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) and net:
                driver[net] = (name, pin)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('libraries', nargs='+')
    parser.add_argument('--min', type=float, default=85.0)
    parser.add_argument('--top', type=int, default=12)
    args = parser.parse_args()

    outputs, flops, buffers = read_cells(args.libraries)
    instances, driver = read_netlist(args.netlist, outputs)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if unknown:
        fail("cells not in the Liberty files: " + ' '.join(unknown))

    # CLOCK PATHS
    # Only buffers, inverters and clock muxes are passed; any other cell ends the path.
    gated_net = {}
    tree_cells = set()

    def gated(net):
        path = []
        seen = set()
        result = False
        while True:
            if net in gated_net:
                result = gated_net[net]
                break
            if net in seen or net not in driver:
                break
            seen.add(net)
            path.append(net)
            name, pin = driver[net]
            cell, pins = instances[name]
            if cell in GATES:
                result = True
                break
            if cell.startswith('sg13g2_mux2'):
                # A clock mux is followed on both inputs; gated if either is.
                result = any(gated(pins.get(data)) for data in ('A0', 'A1') if pins.get(data))
                break
            if cell not in buffers:
                break
            inputs = [value for key, value in pins.items() if key not in outputs[cell] and value]
            if len(inputs) != 1:
                break
            tree_cells.add(name)
            net = inputs[0]
        for step in path:
            gated_net[step] = result
        return result

    total = 0
    behind = 0
    ungated = collections.Counter()
    sys.setrecursionlimit(10000)
    for name, (cell, pins) in instances.items():
        if cell not in flops:
            continue
        total += 1
        clock = pins.get(flops[cell], '')
        if gated(clock):
            behind += 1
        else:
            unit = re.sub(r'\[\d+\]', '[*]', name.lstrip('\\').split('$')[0])
            unit = '.'.join(unit.split('.')[:-1]) or '(top)'
            ungated[unit] += 1

    if total == 0:
        fail(f"no flip-flop in {args.netlist}")
    gate_count = sum(1 for cell, _ in instances.values() if cell in GATES)
    share = 100.0 * behind / total
    print(f"flip-flops {total}, behind a clock gate {behind}, clock gates {gate_count}, "
          f"buffers and inverters passed on clock paths {len(tree_cells)}")
    print(f"largest ungated groups ({total - behind} flops, indices folded):")
    for unit, count in ungated.most_common(args.top):
        print(f"  {count:7d}  {unit}")
    verdict = 'PASS' if share >= args.min else 'FAIL'
    print(f"{verdict} gate share {share:.2f} % (at least {args.min:.0f} %)")
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
