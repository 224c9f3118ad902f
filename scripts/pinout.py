#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

# EDGE TABLE
# The design plan's edge table (Floorplan). Each edge lists its ordered pads in
# the edge's direction, and the pads that are spread between its ports. A port
# k stands for its two neighbouring pads, link_rx[k] then link_tx[k]. The
# table names rst_n with the north supplies and gives it no slot, so it is
# only held to lie between two north ports, as they are.
def ports(first, last):
    return list(range(first, last + 1))


EDGE_TABLE = [
    ("south", "left to right",
     ["clk_core", "test_mode", "scan_en"] + ports(0, 7),
     ["VDD", "VSS", "IOVDD", "IOVSS"]),
    ("east", "bottom to top",
     ports(8, 11) + ["clk_link"] + ports(12, 15),
     ["VDD", "VDD", "VSS", "VSS", "IOVDD", "IOVSS"]),
    ("north", "right to left",
     ports(16, 23),
     ["rst_n", "VDD", "VSS", "IOVDD", "IOVSS", "IOVSS"]),
    ("west", "top to bottom",
     ports(24, 31) + ["spi_miso", "spi_mosi", "spi_cs_n", "spi_sck"],
     ["VDD", "VSS", "IOVDD"]),
]
PAD_TOTAL = 91
CORNER_PADS = {"south": ["clk_core", "test_mode", "scan_en"],
               "west": ["spi_miso", "spi_mosi", "spi_cs_n", "spi_sck"]}

SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}

FUNCTIONS = {
    "clk_core": "core clock, 120 MHz, scan shift clock at 20 MHz",
    "clk_link": "link bit clock, 40 MHz",
    "rst_n": "chip reset, asserted low",
    "test_mode": "1 in scan shift",
    "scan_en": "scan enable, 1 in scan shift",
    "spi_sck": "SPI clock, at most 10 MHz",
    "spi_cs_n": "SPI select, asserted low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "VDD": "core supply, 1.2 V",
    "VSS": "core ground",
    "IOVDD": "I/O supply, 3.3 V",
    "IOVSS": "I/O ground",
}
DOMAINS = {"VDD": "core 1.2 V", "VSS": "core 1.2 V", "IOVDD": "I/O 3.3 V", "IOVSS": "I/O 3.3 V"}


def expand(entries):
    names = []
    for entry in entries:
        if isinstance(entry, int):
            names += ["link_rx[%d]" % entry, "link_tx[%d]" % entry]
        else:
            names.append(entry)
    return names


def function_of(name):
    if name.startswith("link_rx["):
        port = name[8:-1]
        return "link %s data in, scan input of chain %s" % (port, port)
    if name.startswith("link_tx["):
        port = name[8:-1]
        return "link %s data out, scan output of chain %s" % (port, port)
    return FUNCTIONS.get(name, "")


# LEF MASTERS
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "PIN":
                    pin = {"direction": "", "use": ""}
                    macro["pins"][words[1]] = pin
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in masters:
                        macro = None
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
    return masters


# DEF READING
# Only the pad instances are kept. Net statements are read up to their first
# option, so the routing of the signal nets is skipped line by line.
def connections(words):
    found = []
    for i, word in enumerate(words):
        if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
            found.append((words[i + 1], words[i + 2]))
    return found


def read_def(path, masters):
    design = {"units": 1000.0, "die": None, "instances": {}, "ports": {},
              "pin_net": {}, "wildcard": {}}
    section = None
    statement = []
    net_words = None

    def finish_component(words):
        name, master = words[1], words[2]
        if master not in masters:
            return
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                design["instances"][name] = {"master": master, "x": x, "y": y, "orient": orient}
                return
        design["instances"][name] = {"master": master, "x": None, "y": None, "orient": None}

    def finish_pin(words):
        name = words[1]
        fields = {"net": name, "direction": "", "use": "SIGNAL"}
        for i, word in enumerate(words[:-1]):
            if word == "+" and words[i + 1] in ("NET", "DIRECTION", "USE"):
                fields[words[i + 1].lower()] = words[i + 2]
        design["ports"][name] = fields

    def finish_net(words):
        net = words[1]
        cut = len(words)
        for marker in ("+", ";"):
            if marker in words:
                cut = min(cut, words.index(marker))
        for instance, pin in connections(words[2:cut]):
            if instance == "*":
                design["wildcard"][pin] = net
            elif instance == "PIN" or instance in design["instances"]:
                design["pin_net"][(instance, pin)] = net

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                net_words = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement += stripped.split()
                if stripped.endswith(";"):
                    if statement and statement[0] == "-":
                        (finish_component if section == "COMPONENTS" else finish_pin)(statement)
                    statement = []
                continue

            # NETS and SPECIALNETS
            if stripped.startswith("- "):
                net_words = stripped.split()
            elif net_words is not None:
                net_words += stripped.split()
            else:
                continue
            if "+" in net_words or ";" in net_words:
                finish_net(net_words)
                net_words = None
    return design


# PADS
def box_of(instance, masters, units):
    width, height = masters[instance["master"]]["size"]
    if instance["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = instance["x"] / units
    y = instance["y"] / units
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def nearest_edge(point, die):
    x, y = point
    gaps = [(y - die[1], "south"), (die[2] - x, "east"), (die[3] - y, "north"), (x - die[0], "west")]
    return min(gaps)[1]


def edge_key(edge, point):
    return {"south": point[0], "east": point[1], "north": -point[0], "west": -point[1]}[edge]


def collect_pads(design, masters, faults):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    instances = design["instances"]
    pin_net = design["pin_net"]
    pads = []
    for name, instance in sorted(instances.items()):
        master = masters[instance["master"]]
        if not master["class"].startswith("PAD") or "SPACER" in master["class"]:
            continue
        if instance["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        box = box_of(instance, masters, units)
        middle = centre(box)
        edge = nearest_edge(middle, die)

        # PORT OR SUPPLY
        # A signal pad is named by the chip port on its pad pin, a supply pad by
        # the supply net that its bond pad joins.
        bond_name = "IO_BOND_" + name
        bond = instances.get(bond_name)
        if "pad" in master["pins"]:
            label = pin_net.get((name, "pad"))
        else:
            label = pin_net.get((bond_name, "pad"))
        if label is None:
            faults.append("%s (%s) reaches no chip port or supply" % (name, instance["master"]))
            label = "?" + name
        port = design["ports"].get(label)
        if port is None or pin_net.get(("PIN", label)) != label:
            faults.append("%s carries net %s, which is no chip port" % (name, label))
        kind = SUPPLY_MASTERS.get(instance["master"])
        if kind is not None and kind != label:
            faults.append("%s is a %s pad cell on net %s" % (name, kind, label))

        if bond is None or bond["x"] is None:
            faults.append("%s has no placed bond pad %s" % (name, bond_name))
            bond_middle = None
        else:
            bond_middle = centre(box_of(bond, masters, units))
            if pin_net.get((bond_name, "pad")) != label:
                faults.append("%s and its bond pad are on different nets" % name)
            if nearest_edge(bond_middle, die) != edge or not (
                    box[0] <= bond_middle[0] <= box[2] or box[1] <= bond_middle[1] <= box[3]):
                faults.append("bond pad %s does not face its pad cell" % bond_name)

        # DIRECTION AND DOMAIN
        if kind is not None:
            direction = (port or {}).get("use", "").lower()
            domain = DOMAINS.get(label, "")
            if direction not in ("power", "ground"):
                faults.append("%s is a supply pad on net %s, whose chip port is no supply" % (name, label))
        else:
            direction = (port or {}).get("direction", "").lower()
            wanted = {"input": "INPUT", "output": "OUTPUT"}.get(direction)
            if wanted is None or not master["class"].endswith(wanted):
                faults.append("%s is a %s cell on %s port %s" % (name, master["class"], direction or "unknown", label))
            domain = "I/O 3.3 V, core side 1.2 V"
        for pin, net in SUPPLY_PINS.items():
            if pin in master["pins"]:
                joined = pin_net.get((name, pin), design["wildcard"].get(pin))
                if joined != net:
                    faults.append("%s pin %s is on %s, not %s" % (name, pin, joined, net))

        pads.append({"instance": name, "name": label, "edge": edge, "key": edge_key(edge, middle),
                     "centre": middle, "bond": bond_middle, "master": instance["master"],
                     "direction": direction, "function": function_of(label), "domain": domain})

    by_edge = {edge: [] for edge, _, _, _ in EDGE_TABLE}
    for pad in pads:
        by_edge[pad["edge"]].append(pad)
    for edge in by_edge:
        by_edge[edge].sort(key=lambda pad: pad["key"])
        for slot, pad in enumerate(by_edge[edge], 1):
            pad["slot"] = slot
    return pads, by_edge, die


# CHECKS AGAINST THE EDGE TABLE
def check(pads, by_edge, design, faults):
    table_total = sum(len(expand(order)) + len(spread) for _, _, order, spread in EDGE_TABLE)
    if table_total != PAD_TOTAL:
        faults.append("edge table holds %d pads, not %d" % (table_total, PAD_TOTAL))
    if len(pads) != PAD_TOTAL:
        faults.append("layout holds %d pads, expected %d" % (len(pads), PAD_TOTAL))

    signal_ports = sorted(name for name, port in design["ports"].items() if port["use"] == "SIGNAL")
    padded = Counter(pad["name"] for pad in pads)
    for name in signal_ports:
        if padded[name] != 1:
            faults.append("chip port %s has %d pads" % (name, padded[name]))

    for edge, direction, order, spread in EDGE_TABLE:
        placed = [pad["name"] for pad in by_edge[edge]]
        expected_order = expand(order)
        expected_count = len(expected_order) + len(spread)
        if len(placed) != expected_count:
            faults.append("%s edge holds %d pads, expected %d" % (edge, len(placed), expected_count))

        ordered = [name for name in placed if name in expected_order]
        if ordered != expected_order or Counter(placed) != Counter(expected_order + spread):
            extra = sorted((Counter(placed) - Counter(expected_order + spread)).elements())
            missing = sorted((Counter(expected_order + spread) - Counter(placed)).elements())
            faults.append("%s edge, %s: holds %s, expected %s plus %s spread between the ports%s%s" % (
                edge, direction, " ".join(ordered), " ".join(expected_order), " ".join(spread),
                "; not in the table: " + " ".join(extra) if extra else "",
                "; missing: " + " ".join(missing) if missing else ""))

        # Spread pads sit between two ports, never beside each other or inside a port.
        link_slots = [i for i, name in enumerate(placed) if name.startswith("link_")]
        for i, name in enumerate(placed):
            if name not in spread or not link_slots:
                continue
            if not link_slots[0] < i < link_slots[-1]:
                faults.append("%s edge: %s at slot %d is not between two ports" % (edge, name, i + 1))
            elif placed[i - 1] in spread or placed[i + 1] in spread:
                faults.append("%s edge: %s at slot %d stands beside another spread pad" % (edge, name, i + 1))
        for i in range(len(placed) - 1):
            if placed[i].startswith("link_rx[") and placed[i + 1] != "link_tx[" + placed[i][8:]:
                faults.append("%s edge: %s is not followed by its link_tx pad" % (edge, placed[i]))

    # CORNER PADS
    # The core clock pad is first from the lower-left corner, with the test
    # pads next to it on the south edge and the SPI pads ending the west edge.
    south = [pad["name"] for pad in by_edge["south"]]
    west = [pad["name"] for pad in by_edge["west"]]
    if south[:3] != CORNER_PADS["south"]:
        faults.append("lower-left corner, south edge: %s, expected %s" % (
            " ".join(south[:3]), " ".join(CORNER_PADS["south"])))
    if west[-4:] != CORNER_PADS["west"]:
        faults.append("lower-left corner, west edge: %s, expected %s" % (
            " ".join(west[-4:]), " ".join(CORNER_PADS["west"])))


# DOCUMENT
def write_rst(path, pads, by_edge, die):
    lines = [
        ".. Generated by scripts/pinout.py from the final DEF with make pinout-doc.",
        "   Do not edit by hand.",
        "",
        "Pinout",
        "======",
        "",
        "The die is %s um square and holds %d pads in one ring. This page is written" % (
            format(round(die[2] - die[0]), ","), len(pads)),
        "from the final DEF by ``scripts/pinout.py`` (``make pinout-doc``), and",
        "``make pinout`` checks it against the layout and against the edge table of",
        "the design plan (Floorplan).",
        "",
        "* Pads are numbered along each edge in the direction of the edge table,",
        "  counter-clockwise from the lower-left corner.",
        "* Coordinates are the centres of the pad cell and of its bond pad, in um",
        "  from the lower-left corner of the die.",
        "* Signal pads drive and receive on the I/O supply (IOVDD, 3.3 V) and meet",
        "  the core on the core supply (VDD, 1.2 V).",
        "",
        "Pads per edge",
        "-------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 18 10 10 10 10",
        "",
        "   * - edge",
        "     - direction",
        "     - link",
        "     - other signal",
        "     - supply",
        "     - total",
    ]
    for edge, direction, _, _ in EDGE_TABLE:
        names = [pad["name"] for pad in by_edge[edge]]
        link = sum(name.startswith("link_") for name in names)
        supply = sum(name in DOMAINS for name in names)
        lines += ["   * - %s" % edge, "     - %s" % direction, "     - %d" % link,
                  "     - %d" % (len(names) - link - supply), "     - %d" % supply, "     - %d" % len(names)]
    lines += ["   * - all", "     - ", "     - %d" % sum(pad["name"].startswith("link_") for pad in pads),
              "     - %d" % sum(not pad["name"].startswith("link_") and pad["name"] not in DOMAINS for pad in pads),
              "     - %d" % sum(pad["name"] in DOMAINS for pad in pads), "     - %d" % len(pads)]

    lines += [
        "",
        "Pads",
        "----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 7 5 12 12 12 16 7 26 14",
        "",
        "   * - edge",
        "     - slot",
        "     - name",
        "     - cell centre",
        "     - bond pad centre",
        "     - cell",
        "     - dir",
        "     - function",
        "     - domain",
    ]
    for edge, _, _, _ in EDGE_TABLE:
        for pad in by_edge[edge]:
            bond = "%.1f, %.1f" % pad["bond"] if pad["bond"] else ""
            lines += [
                "   * - %s" % edge,
                "     - %d" % pad["slot"],
                "     - ``%s``" % pad["name"],
                "     - %.1f, %.1f" % pad["centre"],
                "     - %s" % bond,
                "     - %s" % pad["master"],
                "     - %s" % pad["direction"],
                "     - %s" % pad["function"],
                "     - %s" % pad["domain"],
            ]
    with open(path, "w") as handle:
        handle.write("\n".join(line.rstrip() if line.strip() else "" for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the chip's pinout from the final DEF and check it against the edge table.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad masters")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    faults = []
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file, masters)
    if design["die"] is None or not design["instances"]:
        print("FAIL pinout: %s holds no die area or no pad of the given LEF masters" % arguments.def_file)
        return 1

    pads, by_edge, die = collect_pads(design, masters, faults)
    write_rst(arguments.output, pads, by_edge, die)
    check(pads, by_edge, design, faults)

    counts = ", ".join("%s %d" % (edge, len(by_edge[edge])) for edge, _, _, _ in EDGE_TABLE)
    for fault in faults:
        print("FAIL pinout: %s" % fault)
    if faults:
        print("FAIL pinout: %d faults; %d pads (%s)" % (len(faults), len(pads), counts))
        return 1
    print("PASS pinout: %d pads (%s) in the edge table's order, written to %s" % (len(pads), counts, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
