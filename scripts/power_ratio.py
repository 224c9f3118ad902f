#!/usr/bin/env python3
"""Power of the idle, eight-busy and full-load runs by group, and the standard-cell ratios.

  power_ratio.py models LIB... -o CELLS.v
  power_ratio.py window RUN.log FIGURE_PREFIX
  power_ratio.py saif RUN.log IN.saif OUT.saif
  power_ratio.py report OUT.txt idle=RPT busy8=RPT workload=RPT layout=DEF netlist=V liberty=LIB
"""
import re
import sys

IDLE_MAX = 0.15
BUSY8_MAX = 0.40
MIN_ANNOTATED = 0.95
CORE_PERIOD_NS = 8.333


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith('/*') or word.startswith('//') or word == '\\\n':
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    words = list(tokens(open(path).read()))
    top = Group('file', [])
    stack = [top]
    i = 0
    while i < len(words):
        word = words[i]
        if word == '}':
            stack.pop()
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == ':':
            value = []
            i += 2
            while words[i] != ';':
                value.append(words[i])
                i += 1
            stack[-1].attrs[word] = ' '.join(value).strip('"')
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == '(':
            args = []
            i += 2
            while words[i] != ')':
                if words[i] != ',':
                    args.append(words[i].strip('"'))
                i += 1
            i += 1
            if i < len(words) and words[i] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            elif i < len(words) and words[i] == ';':
                i += 1
            continue
        i += 1
    return top


# CELL MODELS
def verilog_expression(text):
    out = []
    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", text):
        if word == "'":
            # postfix complement of the operand before it
            if not out:
                raise ValueError(f"unsupported function text: {text}")
            start = len(out) - 1
            if out[-1] == ')':
                depth = 0
                for start in range(len(out) - 1, -1, -1):
                    depth += {')': 1, '(': -1}.get(out[start], 0)
                    if depth == 0:
                        break
            out[start:] = ['~', '('] + out[start:] + [')']
        elif word == '!':
            out.append('~')
        elif word in ('*', '&'):
            out.append('&')
        elif word in ('+', '|'):
            out.append('|')
        elif word in ('^', '(', ')'):
            out.append(word)
        elif word == '0':
            out.append("1'b0")
        elif word == '1':
            out.append("1'b1")
        elif re.match(r'[A-Za-z_]', word):
            out.append(word)
        else:
            raise ValueError(f"unsupported function text: {text}")
    return ' '.join(out)


def edge(expression):
    """Edge list entry and level for an asynchronous clear or preset such as !RESET_B."""
    text = expression.replace(' ', '')
    if re.fullmatch(r'!\(?([A-Za-z_]\w*)\)?', text):
        return 'negedge ' + re.sub(r'[!()]', '', text)
    if re.fullmatch(r'[A-Za-z_]\w*', text):
        return 'posedge ' + text
    raise ValueError(f"unsupported asynchronous pin: {expression}")


def cell_model(cell):
    pins = [pin for pin in cell.find('pin') if pin.attrs.get('direction') in ('input', 'output', 'inout')]
    if any(pin.attrs.get('direction') == 'inout' for pin in pins):
        return None
    ports = [pin.args[0] for pin in pins]
    lines = [f"module {cell.args[0]} ({', '.join(ports)});"]
    for pin in pins:
        lines.append(f"  {pin.attrs['direction']} {pin.args[0]};")

    for ff in cell.find('ff'):
        state, inverse = ff.args
        clock = verilog_expression(ff.attrs['clocked_on'])
        if not re.fullmatch(r'[A-Za-z_]\w*', clock):
            raise ValueError(f"{cell.args[0]}: clock {clock}")
        events = [f"posedge {clock}"]
        body = []
        if 'clear' in ff.attrs:
            events.append(edge(ff.attrs['clear']))
            body.append(f"if ({verilog_expression(ff.attrs['clear'])}) {state} <= 1'b0;")
        if 'preset' in ff.attrs:
            events.append(edge(ff.attrs['preset']))
            body.append(f"if ({verilog_expression(ff.attrs['preset'])}) {state} <= 1'b1;")
        body.append(f"{state} <= {verilog_expression(ff.attrs['next_state'])};")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(events)}) " + ' else '.join(body))
        lines.append(f"  wire {inverse} = ~{state};")

    for latch in cell.find('latch'):
        state, inverse = latch.args
        body = []
        if 'clear' in latch.attrs:
            body.append(f"if ({verilog_expression(latch.attrs['clear'])}) {state} = 1'b0;")
        if 'preset' in latch.attrs:
            body.append(f"if ({verilog_expression(latch.attrs['preset'])}) {state} = 1'b1;")
        body.append(f"if ({verilog_expression(latch.attrs['enable'])}) "
                    f"{state} = {verilog_expression(latch.attrs['data_in'])};")
        lines.append(f"  reg {state};")
        lines.append("  always_latch " + ' else '.join(body))
        lines.append(f"  wire {inverse} = ~{state};")

    # Integrated clock gates: the latch is open while CLK is low and takes GATE, or GATE or SCE.
    for table in cell.find('statetable'):
        inputs = table.args[0].split()
        state = table.args[1]
        if inputs[0] != 'CLK' or inputs[1] != 'GATE':
            raise ValueError(f"{cell.args[0]}: statetable on {table.args[0]}")
        enable = ' | '.join(inputs[1:])
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (~CLK) {state} = {enable};")

    for pin in pins:
        function = pin.attrs.get('function') or pin.attrs.get('state_function')
        if pin.attrs['direction'] == 'output' and function:
            value = verilog_expression(function)
            if 'three_state' in pin.attrs:
                value = f"({verilog_expression(pin.attrs['three_state'])}) ? 1'bz : {value}"
            lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return '\n'.join(lines)


def write_models(libraries, out_path):
    models = {}
    for path in libraries:
        for library in parse_liberty(path).find('library'):
            for cell in library.find('cell'):
                name = cell.args[0]
                if name in models:
                    continue
                try:
                    model = cell_model(cell)
                except (KeyError, ValueError) as error:
                    fail(f"cell model of {name}: {error}")
                if model:
                    models[name] = model
    if not models:
        fail("no cell read from " + ' '.join(libraries))
    with open(out_path, 'w') as out:
        out.write("// Written by scripts/power_ratio.py from the Liberty files below; functions only, no delays.\n")
        for path in libraries:
            out.write(f"// {path}\n")
        out.write("/* verilator lint_off MULTIDRIVEN */\n`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"models: {len(models)} cells in {out_path}")


# RUN WINDOW
def window(log_path, prefix):
    figures = {}
    for line in open(log_path):
        match = re.match(r'FIGURE (\S+) (\S+)', line)
        if match:
            figures[match.group(1)] = match.group(2)
    try:
        start = float(figures[prefix + '_from_ns'])
        end = float(figures[prefix + '_to_ns'])
    except KeyError:
        fail(f"{log_path} has no FIGURE {prefix}_from_ns and {prefix}_to_ns")
    if end <= start:
        fail(f"{log_path}: window {start} to {end} ns is empty")
    print(f"{start:.0f} {end:.0f}")


# SAIF WINDOW
# The simulator's SAIF writer counts from time 0 even when the trace opens later:
# DURATION is the closing time, the time before the opening is counted as low, and a
# net that is high at the opening gets one transition too many. The trace is cut back
# to the window here; only that extra transition is lost on nets that toggle.
NET = re.compile(r'^(\s*\((?:\\\S+ |\S+) )\(T0 (\d+)\) \(T1 (\d+)\) (\(TZ \d+\) \(TX \d+\) \(TB \d+\)) \(TC (\d+)\)\)\s*$')


def saif_window(log_path, in_path, out_path):
    times = {}
    for line in open(log_path):
        match = re.match(r'power_ratio: trace (opened|closed) at ([\d.]+) ns', line)
        if match:
            times[match.group(1)] = round(float(match.group(2)) * 1000)
    if 'opened' not in times or 'closed' not in times:
        fail(f"{log_path}: the trace was not opened and closed")
    duration = times['closed'] - times['opened']
    nets = 0
    with open(in_path) as source, open(out_path, 'w') as out:
        for line in source:
            if line.startswith('(DURATION '):
                if int(line.split()[1].rstrip(')')) != times['closed']:
                    fail(f"{in_path}: DURATION is not the closing time {times['closed']}")
                out.write(f"(DURATION {duration})\n")
                continue
            match = NET.match(line)
            if match:
                high = int(match.group(3))
                toggles = int(match.group(5))
                if high > duration:
                    fail(f"{in_path}: high for longer than the window: {line.strip()}")
                if high == duration and toggles == 1:
                    toggles = 0
                out.write(f"{match.group(1)}(T0 {duration - high}) (T1 {high}) {match.group(4)} (TC {toggles}))\n")
                nets += 1
                continue
            if '(T0 ' in line:
                fail(f"{in_path}: unparsed line: {line.strip()}")
            out.write(line)
    if nets == 0:
        fail(f"{in_path}: no net read")
    print(f"saif: {nets} nets over {duration / 1000:.0f} ns in {out_path}")


# POWER REPORTS
GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad')


def read_report(path):
    """Groups of report_power in W, and the run's facts written beside them."""
    groups = {}
    facts = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS + ('Total',) and len(words) >= 5:
            try:
                groups[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                fail(f"{path}: unparsed power line: {line.strip()}")
        match = re.match(r'^(\w+) = (.*)$', line.strip())
        if match:
            facts[match.group(1)] = match.group(2)
        match = re.match(r'^(saif|unannotated)\s+(\d+)\s*$', line.strip())
        if match:
            facts[match.group(1)] = int(match.group(2))
        match = re.match(r'^Found (\d+) unannotated drivers', line.strip())
        if match:
            facts['wireless'] = int(match.group(1))
        # Antenna diodes and bond pads are physical cells, in the layout's parasitics but not in its netlist.
        match = re.search(r'STA-1647\].* has no pin (\S+):', line)
        if match:
            if re.match(r'(ANTENNA_\d+|IO_BOND_\w+)$', match.group(1)):
                facts['physical'] = facts.get('physical', 0) + 1
            else:
                fail(f"{path}: the parasitics name a pin that the netlist lacks: {line.strip()}")
    for group in GROUPS + ('Total',):
        if group not in groups:
            fail(f"{path}: no {group} line in the power report")
    if 'saif' not in facts or 'unannotated' not in facts:
        fail(f"{path}: no activity annotation summary")
    if 'wireless' not in facts:
        fail(f"{path}: no parasitic annotation summary, so the wires were not read")
    share = facts['saif'] / max(1, facts['saif'] + facts['unannotated'])
    if share < MIN_ANNOTATED:
        fail(f"{path}: only {share * 100:.1f} % of the pins have activity from the trace")
    facts['annotated'] = f"{share * 100:.1f} %"
    return groups, facts


# CELLS OUTSIDE THE NETLIST
def master_counts(text, pattern):
    counts = {}
    for match in re.finditer(pattern, text, re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def layout_leakage(def_path, netlist_path, liberty_path):
    """Leakage in mW of the cells that the layout holds and the netlist lacks, such as decap cells."""
    try:
        text = open(def_path).read()
        netlist = open(netlist_path).read()
    except OSError as error:
        fail(f"layout cells: {error}")
    start, end = text.find('\nCOMPONENTS '), text.find('\nEND COMPONENTS')
    if start < 0 or end < start:
        fail(f"{def_path}: no COMPONENTS section")
    placed = master_counts(text[start:end], r'^\s*-\s+\S+\s+(\S+)')
    listed = master_counts(netlist, r'^\s*(\w+)\s+\\?\S+\s*\(')
    leakage = {}
    for library in parse_liberty(liberty_path).find('library'):
        unit = library.attrs.get('leakage_power_unit', '')
        scale = {'1pW': 1e-9, '1nW': 1e-6, '1uW': 1e-3, '1mW': 1.0}.get(unit)
        if scale is None:
            fail(f"{liberty_path}: leakage unit '{unit}' not known")
        for cell in library.find('cell'):
            if 'cell_leakage_power' in cell.attrs:
                leakage[cell.args[0]] = float(cell.attrs['cell_leakage_power']) * scale
    if not leakage:
        fail(f"{liberty_path}: no cell leakage read")
    milliwatts = 0.0
    counted = []
    left_out = []
    for master in sorted(placed):
        extra = placed[master] - listed.get(master, 0)
        if extra <= 0:
            continue
        if master in leakage:
            milliwatts += extra * leakage[master]
            if leakage[master] > 0:
                counted.append(f"{extra} {master}")
        else:
            left_out.append(f"{extra} {master}")
    return milliwatts, counted, left_out


def report(out_path, runs):
    cells = {}
    for key in ('layout', 'netlist', 'liberty'):
        if key not in runs:
            fail(f"no {key} given for the cells outside the netlist")
    layout_mw, counted, left_out = layout_leakage(runs['layout'], runs['netlist'], runs['liberty'])
    lines = ["run        window (ns)          cycles  sequential  combinational   clock  layout only  standard cells"
             "     SRAM    pads    total  (mW)"]
    notes = []
    for name in ('idle', 'busy8', 'workload'):
        if name not in runs:
            fail(f"no power report given for {name}")
        groups, facts = read_report(runs[name])
        milliwatts = {group: values[3] * 1e3 for group, values in groups.items()}
        cells[name] = milliwatts['Sequential'] + milliwatts['Combinational'] + milliwatts['Clock'] + layout_mw
        window_text = facts.get('window', '')
        try:
            start, end = (float(word) for word in window_text.split())
        except ValueError:
            fail(f"{runs[name]}: no window in the report")
        lines.append(f"{name:9s}  {start:8.0f} to {end:8.0f}  {(end - start) / CORE_PERIOD_NS:7.0f}  "
                     f"{milliwatts['Sequential']:10.3f}  {milliwatts['Combinational']:13.3f}  {milliwatts['Clock']:6.3f}  "
                     f"{layout_mw:11.3f}  {cells[name]:14.3f}  {milliwatts['Macro']:7.3f}  {milliwatts['Pad']:6.3f}  "
                     f"{milliwatts['Total'] + layout_mw:7.3f}")
        notes.append(f"{name}: {facts['annotated']} of the pins annotated from the trace, "
                     f"{facts['wireless']} drivers without parasitics, "
                     f"{facts.get('physical', 0)} pins of antenna diodes and bond pads left out")
    if cells['workload'] <= 0:
        fail("full-load power is not positive")
    idle = cells['idle'] / cells['workload']
    busy8 = cells['busy8'] / cells['workload']
    verdict_idle = 'PASS' if idle <= IDLE_MAX else 'FAIL'
    verdict_busy8 = 'PASS' if busy8 <= BUSY8_MAX else 'FAIL'
    lines.extend(notes)
    lines.append(f"layout only: leakage of {', '.join(counted) or 'no cell'} that the layout holds outside the "
                 f"netlist, added to standard cells; no Liberty leakage for {', '.join(left_out) or 'none'}")
    lines.append(f"{verdict_idle} idle/full  {idle * 100:6.2f} % of full-load standard-cell power (limit {IDLE_MAX * 100:.0f} %)")
    lines.append(f"{verdict_busy8} busy8/full {busy8 * 100:6.2f} % of full-load standard-cell power (limit {BUSY8_MAX * 100:.0f} %)")
    lines.append("estimates: typical corner only; SRAM power from the macros' abstract typical Liberty; "
                 "pad power from the IO Liberty into the SDC's board loads; zero-delay activity, so no glitch power")
    text = '\n'.join(lines)
    open(out_path, 'w').write(text + '\n')
    print(text)
    if verdict_idle == 'FAIL' or verdict_busy8 == 'FAIL':
        sys.exit(1)


def main(argv):
    if len(argv) >= 4 and argv[1] == 'models' and '-o' in argv:
        split = argv.index('-o')
        write_models(argv[2:split], argv[split + 1])
    elif len(argv) == 4 and argv[1] == 'window':
        window(argv[2], argv[3])
    elif len(argv) == 5 and argv[1] == 'saif':
        saif_window(argv[2], argv[3], argv[4])
    elif len(argv) >= 3 and argv[1] == 'report':
        runs = dict(arg.split('=', 1) for arg in argv[3:])
        report(argv[2], runs)
    else:
        fail("usage: " + __doc__.strip())


if __name__ == '__main__':
    main(sys.argv)
