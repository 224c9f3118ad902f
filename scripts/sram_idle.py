#!/usr/bin/env python3
"""No SRAM enable asserted in the idle window of a netlist run.

  sram_idle.py NETLIST.v IDLE.saif [SCOPE]

Reads the trace of the idle run, cut to the window in which every link is
quiet, and checks every enable pin of the ten SRAM macros (MEN, WEN, REN and
the BIST enables of each port): never high and never toggling in the window.
"""
import re
import sys

MACROS = {'RM_IHPSG13_2P_512x32_c2_bm_bist': 8, 'RM_IHPSG13_1P_64x64_c2_bm_bist': 2}
ENABLE = re.compile(r'^[AB]_(MEN|WEN|REN|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN)$')


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def macro_instances(netlist):
    found = {}
    pattern = re.compile(r'^\s*(' + '|'.join(MACROS) + r')\s+(\\\S+|\w+)\s*\(', re.M)
    for match in pattern.finditer(open(netlist).read()):
        found[match.group(2).lstrip('\\')] = match.group(1)
    for macro, count in MACROS.items():
        have = sum(1 for cell in found.values() if cell == macro)
        if have != count:
            fail(f"{netlist} has {have} instances of {macro}, expected {count}")
    return found


def read_saif(path, scope):
    """Pins of the instances right below SCOPE: {instance: {pin: (T1, TC)}}, and the duration."""
    pins = {}
    groups = []
    duration = None
    want = scope.split('/')
    for line in open(path):
        text = line.strip()
        if text.startswith('(DURATION '):
            duration = int(text.split()[1].rstrip(')'))
        elif text.startswith('(INSTANCE '):
            groups.append(text[len('(INSTANCE '):].strip())
        elif text == '(NET':
            groups.append(None)
        elif text == ')':
            if groups:
                groups.pop()
        else:
            match = re.match(r'^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$', text)
            if match and groups and groups[-1] is None:
                instances = [group for group in groups if group is not None]
                if len(instances) == len(want) + 1 and instances[:-1] == want:
                    pins.setdefault(instances[-1], {})[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if duration is None:
        fail(f"{path} has no DURATION")
    return pins, duration


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: " + __doc__.strip().splitlines()[2].strip())
    netlist, saif = argv[1], argv[2]
    scope = argv[3] if len(argv) == 4 else 'TOP/lamoni_tb/dut'
    macros = macro_instances(netlist)
    pins, duration = read_saif(saif, scope)

    checked = 0
    errors = []
    for name, cell in sorted(macros.items()):
        enables = {pin: value for pin, value in pins.get(name, {}).items() if ENABLE.match(pin)}
        expected = 14 if '_2P_' in cell else 7
        if len(enables) != expected:
            errors.append(f"{name}: {len(enables)} enable pins in the trace, expected {expected}")
            continue
        for pin, (high, toggles) in sorted(enables.items()):
            checked += 1
            if high or toggles:
                errors.append(f"{name}.{pin} high for {high / 1000:.1f} ns with {toggles} transitions")
    print(f"{len(macros)} SRAM macros, {checked} enable pins over a window of {duration / 1000:.0f} ns")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print("PASS sram idle: no SRAM enable asserted while idle")


if __name__ == '__main__':
    main(sys.argv)
