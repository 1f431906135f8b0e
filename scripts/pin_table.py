import argparse
import re
import sys
import textwrap

GROUPS = [
    ("``clk``, ``rst_n``", re.compile(r"^(clk|rst_n)$")),
    ("``req_*``", re.compile(r"^req_")),
    ("``rsp_*``, ``slice_id``", re.compile(r"^(rsp_|slice_id)")),
    ("``binv_*``", re.compile(r"^binv_")),
    ("``cfg_*``", re.compile(r"^cfg_")),
    ("``scan_*``", re.compile(r"^scan_")),
]

INCREASING = {"west": "south to north", "east": "south to north",
              "south": "west to east", "north": "west to east"}

# Interfaces in the order of the interface list, with their edge and the
# order of their ports. Along every edge positions rise south to north or
# west to east, and bit 0 of a bus comes first.
INTERFACES = [
    ("clk, rst_n", "south", ["clk", "rst_n"]),
    ("req_*", "east", ["req_valid", "req_ready", "req_addr", "req_opcode", "req_cluster", "req_id"]),
    ("rsp_*", "east", ["rsp_valid", "rsp_hit", "rsp_unique", "rsp_presence", "rsp_id"]),
    ("slice_id", "east", ["slice_id"]),
    ("binv_*", "north", ["binv_valid", "binv_ready", "binv_addr", "binv_mask", "binv_ack"]),
    ("cfg_*", "west", ["cfg_clk", "cfg_rst_n", "cfg_req", "cfg_ack", "cfg_write", "cfg_addr", "cfg_wdata",
                       "cfg_rdata"]),
    ("scan_*", "south", ["scan_en", "scan_in", "scan_out"]),
]


class LefError(Exception):
    pass


def fail(message):
    sys.exit("pin_table: %s" % message)


# LEF READER
# Only the statements that write_abstract_lef emits are accepted, so that a
# changed or damaged abstract stops the script instead of losing pins.
def statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


def read_lef(path):
    macro = None
    size = None
    units = None
    pins = {}
    lines = statements(path)
    state = ["top"]
    pin = None
    layer = None
    ended = False
    for number, text in lines:
        words = text.split()
        where = "%s:%d" % (path, number)
        context = state[-1]

        if context == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
                continue
            if words == ["UNITS"]:
                state.append("units")
                continue
            if words[0] == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError("%s: a second MACRO %s" % (where, words[1]))
                macro = words[1]
                state.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                ended = True
                continue
        elif context == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
            if match:
                units = int(match.group(1))
                continue
            if words == ["END", "UNITS"]:
                state.pop()
                continue
        elif context == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and text.endswith(";"):
                continue
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                if pin["name"] in pins:
                    raise LefError("%s: pin %s given twice" % (where, pin["name"]))
                state.append("pin")
                continue
            if words == ["OBS"]:
                state.append("obs")
                continue
            if words == ["END", macro]:
                state.pop()
                continue
        elif context == "pin":
            match = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", text)
            if match:
                pin["direction"] = match.group(1)
                continue
            match = re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK) ;", text)
            if match:
                pin["use"] = match.group(1)
                continue
            if words[0] == "SHAPE" and text.endswith(";"):
                continue
            if words == ["PORT"]:
                layer = None
                state.append("port")
                continue
            if words == ["END", pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
                state.pop()
                continue
        elif context == "port":
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text)
            if match:
                if layer is None:
                    raise LefError("%s: RECT before any LAYER" % where)
                box = tuple(float(value) for value in match.groups())
                pin["shapes"].append((layer, box))
                continue
            if words == ["END"]:
                state.pop()
                continue
        elif context == "obs":
            if re.fullmatch(r"LAYER \S+ ;", text) or re.fullmatch(r"RECT(\s+-?[\d.]+){4}\s*;", text):
                continue
            if words == ["END"]:
                state.pop()
                continue
        raise LefError("%s: cannot parse '%s' inside %s" % (where, text, context))

    if not ended or state != ["top"]:
        raise LefError("%s ends inside %s, without END LIBRARY" % (path, state[-1]))
    if macro is None or size is None or units is None:
        raise LefError("%s has no MACRO, SIZE or UNITS" % path)
    if not pins:
        raise LefError("%s has no pins" % path)
    for pin in pins.values():
        if not pin["shapes"]:
            raise LefError("pin %s has no port shape" % pin["name"])
        if pin["direction"] is None or pin["use"] is None:
            raise LefError("pin %s has no DIRECTION or USE" % pin["name"])
    return macro, size, pins


# PIN PLACES
def edge_of(name, box, size, tolerance=0.0005):
    left, bottom, right, top = box
    width, height = size
    touching = []
    if abs(left) < tolerance:
        touching.append("west")
    if abs(right - width) < tolerance:
        touching.append("east")
    if abs(bottom) < tolerance:
        touching.append("south")
    if abs(top - height) < tolerance:
        touching.append("north")
    if len(touching) != 1:
        raise LefError("pin %s is on %d edges of the die, not one" % (name, len(touching)))
    edge = touching[0]
    if edge in ("west", "east"):
        return edge, (bottom + top) / 2
    return edge, (left + right) / 2


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def microns(value):
    return "%.3f" % value


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signal_rows(pins, size):
    placed = {name: [] for name, _ in GROUPS}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups = [name for name, pattern in GROUPS if pattern.search(pin["name"])]
        if len(groups) != 1:
            raise LefError("pin %s belongs to %d interface groups" % (pin["name"], len(groups)))
        places = {edge_of(pin["name"], box, size) for _, box in pin["shapes"]}
        edges = {edge for edge, _ in places}
        if len(edges) != 1:
            raise LefError("pin %s has shapes on more than one edge" % pin["name"])
        edge = edges.pop()
        position = min(position for _, position in places)
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = {(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for _, box in pin["shapes"]}
        placed[groups[0]].append((edge, position, pin, layers, boxes))

    rows = []
    buses = {}
    for group, _ in GROUPS:
        members = placed[group]
        if not members:
            raise LefError("no pin of the group %s" % group)
        edges = sorted({edge for edge, *_ in members})
        if len(edges) != 1:
            raise LefError("group %s spans the %s edges" % (group, " and ".join(edges)))
        edge = edges[0]
        members.sort(key=lambda member: member[1])
        positions = [member[1] for member in members]
        pitches = [later - earlier for earlier, later in zip(positions, positions[1:])]
        inputs = sum(1 for member in members if member[2]["direction"] == "INPUT")
        outputs = sum(1 for member in members if member[2]["direction"] == "OUTPUT")
        layers = sorted({layer for member in members for layer in member[3]})
        axis = "y" if edge in ("west", "east") else "x"
        rows.append([
            group,
            "%d (%d in, %d out)" % (len(members), inputs, outputs),
            edge,
            ", ".join(layers),
            "``%s``" % members[0][2]["name"],
            "``%s``" % members[-1][2]["name"],
            INCREASING[edge],
            "%s %s to %s" % (axis, microns(positions[0]), microns(positions[-1])),
            microns(min(pitches)) if pitches else "",
        ])
        for member in members:
            base, index = bus_key(member[2]["name"])
            if index is not None:
                buses.setdefault(base, []).append((member[1], index))

    ordered = []
    unordered = []
    for base, bits in sorted(buses.items()):
        indices = [index for _, index in sorted(bits)]
        if indices == sorted(indices) or indices == sorted(indices, reverse=True):
            ordered.append(base)
        else:
            unordered.append(base)

    shapes = {}
    for members in placed.values():
        for edge, _, pin, _, boxes in members:
            for box in boxes:
                along, deep = box if edge in ("south", "north") else (box[1], box[0])
                shapes.setdefault((along, deep), []).append(pin["name"])
    return rows, ordered, unordered, shapes


def supply_rows(pins):
    rows = []
    for pin in sorted(pins.values(), key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = [box for _, box in pin["shapes"]]
        widths = {round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes}
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        starts = sorted(box[0] if vertical else box[1] for box in boxes)
        pitches = {round(later - earlier, 3) for earlier, later in zip(starts, starts[1:])}
        rows.append([
            "``%s``" % pin["name"],
            pin["use"].lower(),
            ", ".join(layers),
            str(len(boxes)),
            "vertical" if vertical else "horizontal",
            ", ".join(microns(width) for width in sorted(widths)),
            ", ".join(microns(pitch) for pitch in sorted(pitches)) if pitches else "",
            "%s to %s" % (microns(min(box[0] for box in boxes)), microns(max(box[2] for box in boxes))),
            "%s to %s" % (microns(min(box[1] for box in boxes)), microns(max(box[3] for box in boxes))),
        ])
    if not rows:
        raise LefError("the abstract has no supply pin")
    return rows


# TIMING MODELS
# Pin capacitance, and the delay and transition tables of the clocked
# outputs, from a model that write_timing_model wrote.
def read_model(path):
    pins = {}
    pin = None
    related = kind = table = None
    index = []
    with open(path) as lib:
        for number, line in enumerate(lib, 1):
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = pins.setdefault(match.group(1), {"direction": None, "capacitance": None,
                                                       "clock": False, "tables": {}})
                continue
            if re.match(r"bus\(", text):
                pin = None
                continue
            if pin is None:
                continue
            match = re.match(r"(direction|capacitance|clock)\s*:\s*([^;]+);", text)
            if match:
                name, value = match.group(1), match.group(2).strip()
                if name == "capacitance":
                    pin["capacitance"] = float(value)
                elif name == "clock":
                    pin["clock"] = value == "true"
                else:
                    pin["direction"] = value
                continue
            if text.startswith("timing()"):
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                             r"fall_constraint)\((\w+)\)", text)
            if match:
                table = match.group(1)
                index = []
                continue
            match = re.match(r'index_1\("([^"]+)"\)', text)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r'values\("([^"]+)"\)', text)
            if match:
                values = [float(value) for value in match.group(1).split(",")]
                if index and len(index) != len(values):
                    raise LefError("%s:%d: %d values for %d loads" % (path, number, len(values), len(index)))
                pin["tables"][(related, kind, table)] = (index, values)
    if not pins:
        raise LefError("%s has no pin" % path)
    for name, pin in pins.items():
        if pin["direction"] is None or pin["capacitance"] is None:
            raise LefError("%s: pin %s has no direction or capacitance" % (path, name))
    return pins


def at_load(table, load):
    index, values = table
    if not index:
        return values[0]
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def drive(pin, load, span=(11.52, 46.08)):
    """Worst transition at the load, and the slope of the delay between two
    larger loads (ps/fF, which is kohm)."""
    transition = resistance = None
    low, high = span
    for (related, kind, table), entry in pin["tables"].items():
        if kind != "rising_edge":
            continue
        if table in ("rise_transition", "fall_transition"):
            value = at_load(entry, load)
            transition = value if transition is None else max(transition, value)
        if table in ("cell_rise", "cell_fall"):
            value = (at_load(entry, high) - at_load(entry, low)) / (high - low)
            resistance = value if resistance is None else max(resistance, value)
    return transition, resistance


def clock_tree(pin):
    found = {}
    for (related, kind, table), entry in pin["tables"].items():
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found.setdefault(kind, []).append(entry[1][0])
    if "min_clock_tree_path" not in found or "max_clock_tree_path" not in found:
        return None
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


def bits_label(base, indices):
    if indices == [None]:
        return "``%s``" % base
    indices = sorted(indices, reverse=True)
    ranges = []
    high = low = indices[0]
    for index in indices[1:]:
        if index == low - 1:
            low = index
            continue
        ranges.append(str(high) if high == low else "%d:%d" % (high, low))
        high = low = index
    ranges.append(str(high) if high == low else "%d:%d" % (high, low))
    return "``%s[%s]``" % (base, ",".join(ranges))


def span(values, digits):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return "%.*f" % (digits, high)
    return "%.*f to %.*f" % (digits, low, digits, high)


def model_rows(slow, fast, load):
    for name in set(slow) ^ set(fast):
        raise LefError("pin %s is in one model only" % name)
    order = {port: rank for rank, (_, _, ports) in enumerate(INTERFACES) for port in ports}
    buses = {}
    for name in slow:
        base, index = bus_key(name)
        buses.setdefault(base, []).append((index, name))
    rows = []
    clocks = []
    supplies = [base for base in buses if base not in order]
    for base in sorted(buses, key=lambda base: (order.get(base, len(order)), base)):
        if base in supplies:
            continue
        members = [name for _, name in buses[base]]
        label = bits_label(base, [index for index, _ in buses[base]])
        direction = slow[members[0]]["direction"]
        slow_caps = [slow[name]["capacitance"] for name in members]
        fast_caps = [fast[name]["capacitance"] for name in members]
        if slow[members[0]]["clock"]:
            trees = [clock_tree(model[name]) for model in (slow, fast) for name in members]
            if None in trees:
                raise LefError("clock %s has no clock tree path in a model" % base)
            clocks.append((label, span(slow_caps, 2), span(fast_caps, 2),
                           "%.1f to %.1f" % trees[0], "%.1f to %.1f" % trees[1]))
            continue
        transition = resistance = ""
        if direction == "output":
            figures = [drive(slow[name], load) for name in members]
            transitions = [figure[0] for figure in figures if figure[0] is not None]
            resistances = [figure[1] for figure in figures if figure[1] is not None]
            if transitions:
                transition = span(transitions, 1)
                resistance = span(resistances, 2)
            else:
                transition = "no clocked arc"
        rows.append([label, direction, span(slow_caps, 2), span(fast_caps, 2), transition, resistance])
    return rows, clocks


# PIN ORDER
def collapse(items):
    runs = []
    for item in items:
        if not runs or runs[-1] != item:
            runs.append(item)
    return runs


def check_order(pins, size):
    faults = []
    interface_of = {}
    port_rank = {}
    for rank, (interface, edge, ports) in enumerate(INTERFACES):
        for order, port in enumerate(ports):
            interface_of[port] = (rank, interface, edge)
            port_rank[port] = order

    placed = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = bus_key(pin["name"])
        if base not in interface_of:
            faults.append("pin %s is in no interface of the list" % pin["name"])
            continue
        places = {edge_of(pin["name"], box, size) for _, box in pin["shapes"]}
        edges = {edge for edge, _ in places}
        if len(edges) != 1:
            faults.append("pin %s has shapes on %s" % (pin["name"], " and ".join(sorted(edges))))
            continue
        placed[pin["name"]] = (edges.pop(), min(position for _, position in places), base, index)

    listed = {bus_key(pin["name"])[0] for pin in pins.values()}
    for port in interface_of:
        if port not in listed:
            faults.append("port %s of the interface list has no pin" % port)

    wrong = {}
    for name, (edge, _, base, _) in placed.items():
        expected = interface_of[base][2]
        if edge != expected:
            wrong.setdefault((base, edge, expected), []).append(name)
    for (base, edge, expected), names in sorted(wrong.items()):
        faults.append("%s: %d pins on the %s edge, not the %s (%s)"
                      % (base, len(names), edge, expected, ", ".join(sorted(names, key=bus_key)[:4])
                         + (", ..." if len(names) > 4 else "")))

    for edge in ("south", "east", "north", "west"):
        along = sorted((position, name) for name, (pin_edge, position, _, _) in placed.items() if pin_edge == edge)
        if not along:
            continue
        names = [name for _, name in along]
        bases = [placed[name][2] for name in names]
        interfaces = [interface_of[base][1] for base in bases]

        runs = collapse(interfaces)
        for interface in sorted(set(interfaces)):
            pieces = runs.count(interface)
            if pieces > 1:
                faults.append("%s edge: %s is split into %d groups by pins of other interfaces"
                              % (edge, interface, pieces))
        expected_runs = [interface for interface, interface_edge, _ in INTERFACES
                         if interface_edge == edge and interface in interfaces]
        if len(runs) == len(set(runs)) and runs != expected_runs:
            faults.append("%s edge: interfaces run %s (%s), not %s"
                          % (edge, ", ".join(runs), INCREASING[edge], ", ".join(expected_runs)))

        for interface in sorted(set(interfaces)):
            ports = collapse([base for base, owner in zip(bases, interfaces) if owner == interface])
            expected_ports = sorted(set(ports), key=lambda port: port_rank[port])
            if ports != expected_ports:
                shown = ports if len(ports) <= 8 else ports[:8] + ["..."]
                faults.append("%s edge: ports of %s run %s (%s), not %s"
                              % (edge, interface, ", ".join(shown), INCREASING[edge], ", ".join(expected_ports)))

        for base in sorted(set(bases)):
            indices = [placed[name][3] for name in names if placed[name][2] == base]
            if indices[0] is None:
                continue
            if indices != sorted(indices):
                first = next(position for position in range(1, len(indices))
                             if indices[position] < indices[position - 1])
                faults.append("%s edge: %s bits are not in index order (%s): [%d] comes after [%d]"
                              % (edge, base, INCREASING[edge], indices[first], indices[first - 1]))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract written by make views")
    parser.add_argument("output", nargs="?", help="reStructuredText fragment to write")
    parser.add_argument("--run", help="where the abstract came from, for the note")
    parser.add_argument("--slow", help="slow timing model, for pin capacitance and drive")
    parser.add_argument("--fast", help="fast timing model, for pin capacitance")
    parser.add_argument("--load", type=float, default=4.0, help="output load for the drive figures (fF)")
    parser.add_argument("--check-order", action="store_true",
                        help="check the pin order against the interface list instead of writing a table")
    arguments = parser.parse_args()

    if arguments.check_order:
        try:
            macro, size, pins = read_lef(arguments.lef)
            faults = check_order(pins, size)
        except (LefError, OSError) as error:
            fail(error)
        for fault in faults:
            print("pin_order: FAIL %s" % fault)
        signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        if faults:
            sys.exit("pin_order: %d faults in %s" % (len(faults), arguments.lef))
        print("pin_order: %d signal pins of %s in the order of the interface list" % (signals, macro))
        return

    if arguments.output is None or arguments.run is None or arguments.slow is None or arguments.fast is None:
        fail("a table needs the output file, --run, --slow and --fast")
    try:
        macro, size, pins = read_lef(arguments.lef)
        signals, ordered, unordered, shapes = signal_rows(pins, size)
        supplies = supply_rows(pins)
        slow = read_model(arguments.slow)
        fast = read_model(arguments.fast)
        for name in set(slow) ^ set(pins):
            raise LefError("pin %s is in only one of the abstract and the slow model" % name)
        ports, clocks = model_rows(slow, fast, arguments.load)
    except (LefError, OSError, ValueError) as error:
        fail(error)

    notes = []
    for (along, deep), names in sorted(shapes.items(), key=lambda item: -len(item[1])):
        if len(names) > 4:
            notes.append("%d pins are %s um wide and reach %s um into the die." % (len(names), microns(along), microns(deep)))
        else:
            notes.append("%s are %s um wide and reach %s um into the die."
                         % (" and ".join("``%s``" % name for name in sorted(names)), microns(along), microns(deep)))
    if unordered:
        notes.append("Bits are not placed in index order in %s, so the abstract gives each bit's place."
                     % ", ".join("``%s``" % base for base in unordered))
    if ordered:
        notes.append("Bits are in index order in %s." % ", ".join("``%s``" % base for base in ordered))

    lines = [".. Generated by scripts/pin_table.py from %s, %s and %s, %s. Do not edit by hand."
             % (arguments.lef.split("/")[-1], arguments.slow.split("/")[-1], arguments.fast.split("/")[-1],
                arguments.run), ""]
    lines += textwrap.wrap("Signal pins of ``%s`` (die %s x %s um). Positions are the centres of the pin "
                           "shapes along the edge, from the die's lower left corner."
                           % (macro, microns(size[0]), microns(size[1])), 96)
    lines.append("")
    lines += table(["Interface", "Pins", "Edge", "Layer", "First pin", "Last pin",
                    "Increasing position", "Span (um)", "Least pitch (um)"], signals)
    lines.append("")
    for note in notes:
        lines += textwrap.wrap(note, 96, initial_indent="- ", subsequent_indent="  ")
    lines.append("")
    lines += textwrap.wrap("Loads and drives from the timing models. Capacitance is the pin's load in the "
                           "slow (SS) and fast (FF) models. An output's transition is the largest of its clocked "
                           "arcs in the slow model at %g fF, and its drive resistance the largest slope of the "
                           "clock-to-output delay between 11.52 and 46.08 fF." % arguments.load, 96)
    lines.append("")
    lines += table(["Port", "Direction", "Capacitance SS (fF)", "Capacitance FF (fF)",
                    "Transition SS (ps)", "Drive SS (kohm)"], ports)
    lines.append("")
    lines.append("Clock inputs, with the clock tree path of each model:")
    lines.append("")
    lines += table(["Clock", "Capacitance SS (fF)", "Capacitance FF (fF)", "Tree path SS (ps)",
                    "Tree path FF (ps)"], clocks)
    lines += ["", "Supply pins:", ""]
    lines += table(["Pin", "Use", "Layer", "Shapes", "Stripes", "Width (um)", "Pitch (um)",
                    "x (um)", "y (um)"], supplies)

    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("pin_table: wrote %s, %d signal pins in %d groups, %d port rows"
          % (arguments.output, sum(int(row[1].split()[0]) for row in signals), len(signals), len(ports)))


if __name__ == "__main__":
    main()
