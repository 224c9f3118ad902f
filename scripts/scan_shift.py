#!/usr/bin/env python3
"""Scan chains of the stitched netlist: traced from the netlist, then shifted in simulation.

  scan_shift.py trace NETLIST.v LIB...                 chains as stitched
  scan_shift.py check NETLIST.v SHIFT.log LIB...       the simulated shift against them

Chain k must run from the link_rx[k] pad to the link_tx[k] pad, and every scan
flop must sit in exactly one chain. In the simulation the bits driven on
link_rx[k] must come out of link_tx[k] exactly as many cycles later as the
chain has flops, with the polarity of the inverters on its path, and with no
unknown bit once the chain is full.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_share import read_cells, read_netlist  # noqa: E402

CHAINS = 32
MIN_COMPARED = 64


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def pad_nets(instances):
    """Core-side nets of the link pads, by port name."""
    core_net = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith('sg13g2_IOPadIn') and 'p2c' in pins:
            core_net[pins.get('pad', '')] = pins['p2c']
        elif cell.startswith('sg13g2_IOPadOut') and 'c2p' in pins:
            core_net[pins.get('pad', '')] = pins['c2p']
    return core_net


def read_followers(libraries):
    """Cells with one input and one output whose function is that input or its complement.

    Buffers, inverters and delay cells, as the Liberty files describe them: the
    repair steps after placement put them into scan and clock paths.
    """
    followers = {}
    for path in libraries:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = match.group(1), match.group(2)
            if re.search(r'\bpad_cell\s*:\s*"?true', body):
                continue
            inputs, outputs = [], []
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction.group(1) in ('output', 'inout'):
                    outputs.append((pin.group(1), function.group(1) if function else None))
            if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
                continue
            function = re.sub(r'\s+', '', outputs[0][1])
            while re.fullmatch(r'\((.*)\)', function) and function.count('(') == 1:
                function = function[1:-1]
            source = inputs[0]
            if function == source:
                followers[name] = (source, outputs[0][0], 0)
            elif function in (f'!{source}', f'!({source})', f"{source}'", f"({source})'"):
                followers[name] = (source, outputs[0][0], 1)
    if not followers:
        fail("no buffer or inverter found in " + ' '.join(libraries))
    return followers


def back_through_buffers(net, driver, instances, followers, passed):
    """Follows buffers, inverters and delay cells back from a net; returns the net reached and the inversions.

    The cells passed are added to passed.
    """
    inversions = 0
    for _ in range(256):
        if net not in driver:
            return net, None, inversions
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell in followers and pin == followers[cell][1]:
            inversions += followers[cell][2]
            net = pins.get(followers[cell][0], '')
            passed.append(cell)
            continue
        if cell == 'sg13g2_dllrq_1' and name.startswith('scan_lockup_'):
            # a lockup latch passes the bit on within the same cycle
            net = pins.get('D', '')
            passed.append(cell)
            continue
        return net, (name, pin), inversions
    return net, None, inversions


def clock_inversions(net, clock_net, driver, instances, followers, memo):
    """Inverters between clk_core and a clock pin in shift mode, or None where the path leaves it."""
    path = []
    inversions = 0
    result = None
    for _ in range(256):
        if net == clock_net:
            result = 0
            break
        if net in memo:
            result = memo[net]
            break
        if net not in driver:
            break
        path.append((net, inversions))
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell in followers and pin == followers[cell][1]:
            inversions += followers[cell][2]
            net = pins.get(followers[cell][0], '')
        elif cell in ('sg13g2_slgcp_1', 'sg13g2_lgcp_1'):
            net = pins.get('CLK', '')
        elif cell.startswith('sg13g2_mux2'):
            # the clock muxes select clk_core (A1) while test_mode is 1
            net = pins.get('A1', '')
        else:
            break
    total = None if result is None else result + inversions
    for step, before in path:
        memo[step] = None if total is None else total - before
    return total


def shift_delay(edges):
    """Cycles from a bit driven after a falling edge to its show at the output, for flops head first."""
    time = 0.5
    for edge in edges:
        time = (int(time) + 1) if edge == 'rise' else (int(time - 0.5) + 1.5)
    return time


def trace(netlist, libraries):
    outputs, _, _ = read_cells(libraries)
    followers = read_followers(libraries)
    instances, driver = read_netlist(netlist, outputs)
    core_net = pad_nets(instances)
    rx_port = {core_net[f'link_rx[{k}]']: k for k in range(CHAINS) if f'link_rx[{k}]' in core_net}
    if 'clk_core' not in core_net:
        fail(f"{netlist}: no pad on clk_core")
    memo = {}
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith('sg13g2_sdf')}
    if not scan_flops:
        fail(f"{netlist} has no scan flop; it is not the stitched netlist")

    chains = {}
    errors = []
    seen = {}
    for k in range(CHAINS):
        port = f'link_tx[{k}]'
        if port not in core_net:
            errors.append(f"chain {k}: no pad drives {port}")
            continue
        passed = []
        net, source, inversions = back_through_buffers(core_net[port], driver, instances, followers, passed)
        flops = []
        while True:
            if net in rx_port:
                start = rx_port[net]
                break
            if source is None:
                errors.append(f"chain {k}: path from {port} ends at net {net} after {len(flops)} flops")
                start = None
                break
            name, pin = source
            if name not in scan_flops or pin != 'Q':
                errors.append(f"chain {k}: path from {port} reaches {instances[name][0]} {name} pin {pin}")
                start = None
                break
            if name in seen:
                errors.append(f"chain {k}: flop {name} is also in chain {seen[name]}")
                start = None
                break
            seen[name] = k
            flops.append(name)
            net, source, more = back_through_buffers(instances[name][1].get('SCD', ''), driver, instances, followers,
                                                  passed)
            inversions += more
        if start is not None and start != k:
            errors.append(f"chain {k}: link_tx[{k}] is reached from link_rx[{start}]")
        edges = []
        for name in reversed(flops):
            clock = clock_inversions(instances[name][1].get('CLK', ''), core_net['clk_core'], driver, instances,
                                     followers, memo)
            if clock is None:
                errors.append(f"chain {k}: the clock of {name} does not come from clk_core in shift mode")
                clock = 0
            edges.append('fall' if clock % 2 else 'rise')
        if edges and edges[-1] == 'fall':
            errors.append(f"chain {k}: ends on a flop clocked on the falling edge")
        delay = shift_delay(edges) if edges else 0
        latches = passed.count('sg13g2_dllrq_1')
        chains[k] = (len(flops), inversions % 2, start, int(delay), edges.count('fall'), latches, len(passed) - latches)
    left = len(scan_flops) - len(seen)
    if left:
        errors.append(f"{left} of {len(scan_flops)} scan flops are in no chain")
    return chains, errors, len(scan_flops)


def read_shift(log_path):
    rows = []
    ended = False
    for line in open(log_path):
        match = re.match(r'SHIFT (\d+) ([01xz]{32}) ([01xzXZ]{32})\s*$', line)
        if match:
            if int(match.group(1)) != len(rows):
                fail(f"{log_path}: cycle {match.group(1)} out of order")
            rows.append((match.group(2)[::-1], match.group(3).lower()[::-1]))
        elif line.startswith('SHIFT END'):
            ended = True
        elif line.startswith('SHIFT'):
            fail(f"{log_path}: unparsed line: {line.strip()}")
    if not ended or not rows:
        fail(f"{log_path}: the shift did not run to its end")
    return rows


def measured(rows, k):
    """Delay and polarity with which link_rx[k] shows at link_tx[k], or the reason for none."""
    outs = ''.join(row[1][k] for row in rows)
    ins = ''.join(row[0][k] for row in rows)
    for delay in range(1, len(rows) - MIN_COMPARED):
        for polarity in (0, 1):
            good = True
            for n in range(len(rows) - delay):
                want = ins[n] if not polarity else ('1' if ins[n] == '0' else '0')
                if outs[n + delay] != want:
                    good = False
                    break
            if good:
                return delay, polarity, None
    unknown = outs.count('x') + outs.count('z')
    return None, None, f"link_rx[{k}] never shows at link_tx[{k}] ({unknown} unknown output bits)"


def main(argv):
    if len(argv) >= 4 and argv[1] == 'trace':
        chains, errors, total = trace(argv[2], argv[3:])
        for k, (length, polarity, start, delay, falling, latches, cells) in sorted(chains.items()):
            print(f"chain {k:2d}: {length} flops ({falling} on the falling edge), {latches} lockup latches, "
                  f"{cells} buffers, inverters and delay cells, shift delay {delay} cycles, "
                  f"{'inverting' if polarity else 'not inverting'}, from link_rx[{start}]")
        print(f"in chains {sum(c[0] for c in chains.values())} flops, {sum(c[5] for c in chains.values())} lockup "
              f"latches, {sum(c[6] for c in chains.values())} buffers, inverters and delay cells")
        for error in errors:
            print(f"FAIL {error}")
        print(f"longest {max((c[3] for c in chains.values()), default=0)}")
        sys.exit(1 if errors else 0)
    if len(argv) >= 5 and argv[1] == 'check':
        chains, errors, total = trace(argv[2], argv[4:])
        rows = read_shift(argv[3])
        lengths = []
        for k in range(CHAINS):
            delay, polarity, problem = measured(rows, k)
            expected = chains.get(k)
            if problem:
                errors.append(f"chain {k}: {problem}")
                continue
            lengths.append(delay)
            if expected is None:
                continue
            if delay != expected[3] or polarity != expected[1]:
                errors.append(f"chain {k}: shifted in {delay} cycles {'inverted' if polarity else 'true'}, "
                              f"stitched for {expected[3]} cycles ({expected[0]} flops, {expected[4]} on the "
                              f"falling edge) {'inverting' if expected[1] else 'not inverting'}")
        print(f"scan flops {total}, chains {CHAINS}, shifted lengths "
              f"{min(lengths, default=0)} to {max(lengths, default=0)} over {len(rows)} cycles")
        for error in errors:
            print(f"FAIL {error}")
        if errors:
            sys.exit(1)
        print(f"PASS scan shift: every chain from link_rx[k] to link_tx[k] with its stitched length and polarity")
        return
    fail("usage: " + __doc__.strip().splitlines()[2].strip())


if __name__ == '__main__':
    main(sys.argv)
