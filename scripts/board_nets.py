"""Judge the board nodes printed by scripts/board_nets.tcl against the pad cells' tables.

    board_nets.py REPORT LIBERTY...

A board node is an output port with its pad cell's pad pin and its bond pad.
Its load must lie within the load index of the pad's transition tables, its
slews within their values (no extrapolation), and its port and bond pad pin
must read the slew of one node. Prints PASS or FAIL for each node.
"""
import re
import sys

# LIBERTY TABLES
def pad_tables(paths):
    tables = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            pin = re.compile(r'pin\s*\(\s*"?pad"?\s*\)\s*\{').search(text, start)
            following = re.compile(r'\n\s*cell\s*\(').search(text, start)
            if not pin or (following and pin.start() > following.start()):
                continue
            end = following.start() if following else len(text)
            body = text[pin.end():end]
            loads, values = [], []
            for table in re.finditer(r'(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}', body, re.S):
                index = re.search(r'index_2\s*\(\s*"([^"]*)"', table.group(2))
                data = re.search(r'values\s*\((.*?)\)\s*;', table.group(2), re.S)
                if index and data:
                    loads += [float(x) for x in index.group(1).split(',')]
                    values += [float(x) for x in re.findall(r'[-0-9.eE]+', data.group(1).replace('\\', ''))]
            if loads and values:
                tables[name] = (min(loads), max(loads), max(values))
    return tables


def main():
    report, libs = sys.argv[1], sys.argv[2:]
    tables = pad_tables(libs)
    nodes = 0
    failed = 0
    for line in open(report):
        if not line.startswith('board_net '):
            continue
        match = re.match(r'board_net (\S+) driver (\S+) load ([0-9.]+) slews (.*)$', line.strip())
        if not match:
            print(f'FAIL board-nets: unread line: {line.strip()}')
            failed += 1
            continue
        port, master, load, rest = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        if master not in tables:
            # An output without a pad's table is no board node; its pins are timed as any other.
            continue
        nodes += 1
        low, high, slowest = tables[master]
        names = re.findall(r'\{[^}]*\}|\S+', rest)
        slews = {names[i].strip('{}'): float(names[i + 1]) for i in range(0, len(names) - 1, 2)}
        problems = []
        if not low <= load <= high:
            problems.append(f'load {load:.2f} pF outside the table {low:g} to {high:g} pF')
        over = [pin for pin, slew in slews.items() if slew > slowest]
        if over:
            problems.append(f'slew over the table\'s {slowest:g} ns at {", ".join(over)}')
        outside = [pin for pin in slews if pin.startswith('IO_BOND_') or '/' not in pin]
        readings = [slews[pin] for pin in outside]
        if len(readings) < 2 or max(readings) - min(readings) > 0.01 * max(readings):
            problems.append('port and bond pad are not one node: ' + ', '.join(f'{p} {slews[p]:.3f}' for p in outside))
        figures = ', '.join(f'{pin} {slew:.3f}' for pin, slew in slews.items())
        if problems:
            failed += 1
            print(f'FAIL board-nets: {port} ({master}): ' + '; '.join(problems))
        else:
            print(f'PASS board-nets: {port} ({master}) load {load:.2f} pF within {low:g} to {high:g}, '
                  f'slews {figures} ns within the table\'s {slowest:g}')
    if nodes == 0:
        print('FAIL board-nets: no board node found')
        failed += 1
    print(f'board-nets: {nodes} board nodes, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
