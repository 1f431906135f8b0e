import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 800
MARKER = 4.0  # um, side of a group's marker
LABEL_HEIGHT = 4.5  # um

# kind: (layer, fill, frame, dither)
STYLE = {
    "die": (1, 0xffffff, 0x000000, 1),
    "core": (2, 0xf4f4f4, 0xa0a0a0, 0),
    "cell": (3, 0xc8d2dc, 0xc8d2dc, 0),
    "tap": (4, 0xe0e0e0, 0xe0e0e0, 0),
    "flop": (5, 0xa8bca8, 0xa8bca8, 0),
    "macro": (6, 0x5b5f97, 0x202040, 0),
    "pin": (7, 0x808080, 0x808080, 0),
    "spare": (8, 0xe03020, 0x701008, 0),
    "label": (9, 0x303030, 0x303030, 0),
}
NAME = re.compile(r"^spare_c(\d+)_r(\d+)_\w+$")


def main():
    boxes_path, spares_path, png_path = sys.argv[1:4]

    # PLACED LAYOUT
    layout = db.Layout()
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in STYLE.items()}
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "dbu":
                layout.dbu = 1.0 / int(fields[1])
                continue
            if fields[0] not in layers:
                raise SystemExit(f"spare_image: unknown kind {fields[0]}")
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

    # GROUPS
    # Each group is marked at the mean position of its cells in the report.
    groups = {}
    with open(spares_path) as spares:
        for line in spares:
            fields = line.split()
            match = NAME.match(fields[0]) if len(fields) == 4 else None
            if not match:
                raise SystemExit(f"spare_image: unparsed line in {spares_path}: {line.strip()}")
            key = (int(match.group(1)), int(match.group(2)))
            groups.setdefault(key, []).append((float(fields[2]), float(fields[3])))
    if not groups:
        raise SystemExit(f"spare_image: no spares in {spares_path}")

    font = db.TextGenerator.default_generator()
    half = MARKER / 2
    centres = {}
    for (column, row), points in groups.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[(column, row)] = (x, y)
        top.shapes(layers["spare"]).insert(db.DBox(x - half, y - half, x + half, y + half))

    # Column numbers under the die, row numbers left of it
    die = top.dbbox()
    for column in sorted({key[0] for key in groups}):
        x = min(centres[key][0] for key in centres if key[0] == column)
        text = font.text(f"c{column}", layout.dbu, LABEL_HEIGHT)
        text.move(db.Vector(round((x - 3) / layout.dbu), round((die.bottom - 7) / layout.dbu)))
        top.shapes(layers["label"]).insert(text)
    for row in sorted({key[1] for key in groups}):
        y = min(centres[key][1] for key in centres if key[1] == row)
        text = font.text(f"r{row}", layout.dbu, LABEL_HEIGHT)
        text.move(db.Vector(round((die.left - 11) / layout.dbu), round((y - 2.2) / layout.dbu)))
        top.shapes(layers["label"]).insert(text)

    # VIEW
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "spares"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, int(WIDTH * box.height() / box.width()))
    view.save_image(png_path, WIDTH, height)
    print(f"spare_image: {len(groups)} groups drawn in {png_path}")


if __name__ == "__main__":
    main()
