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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract written by make views")
    parser.add_argument("output", help="reStructuredText fragment to write")
    parser.add_argument("--run", required=True, help="where the abstract came from, for the note")
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_lef(arguments.lef)
        signals, ordered, unordered, shapes = signal_rows(pins, size)
        supplies = supply_rows(pins)
    except (LefError, OSError) as error:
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

    lines = [".. Generated by scripts/pin_table.py from %s, %s. Do not edit by hand."
             % (arguments.lef.split("/")[-1], arguments.run), ""]
    lines += textwrap.wrap("Signal pins of ``%s`` (die %s x %s um). Positions are the centres of the pin "
                           "shapes along the edge, from the die's lower left corner."
                           % (macro, microns(size[0]), microns(size[1])), 96)
    lines.append("")
    lines += table(["Interface", "Pins", "Edge", "Layer", "First pin", "Last pin",
                    "Increasing position", "Span (um)", "Least pitch (um)"], signals)
    lines.append("")
    for note in notes:
        lines += textwrap.wrap(note, 96, initial_indent="- ", subsequent_indent="  ")
    lines += ["", "Supply pins:", ""]
    lines += table(["Pin", "Use", "Layer", "Shapes", "Stripes", "Width (um)", "Pitch (um)",
                    "x (um)", "y (um)"], supplies)

    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("pin_table: wrote %s, %d signal pins in %d groups"
          % (arguments.output, sum(int(row[1].split()[0]) for row in signals), len(signals)))


if __name__ == "__main__":
    main()
