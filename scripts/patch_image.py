import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 800
MARGIN = 4.0  # um, around the patched area
ZOOM_HEIGHT = 0.8  # of the die height, at most
GAP = 8.0  # um, between the panels
TITLE_HEIGHT = 5.0  # um
LABEL_HEIGHT = 3.4  # um
VIA_SIDE = 0.15  # um, least size of a drawn cut
METALS = ["M1", "M2", "M3", "M4"]

# kind: (layer, fill, frame, dither, frame width)
STYLE = {
    "die": (1, 0xffffff, 0x000000, 1, 1),
    "core": (2, 0xf6f6f6, 0xb0b0b0, 0, 1),
    "fill": (3, 0xf0f0f0, 0xf0f0f0, 0, 1),
    "tap": (4, 0xe6e6e6, 0xe6e6e6, 0, 1),
    "cell": (5, 0xdde3ea, 0xdde3ea, 0, 1),
    "flop": (6, 0xd6e0d6, 0xd6e0d6, 0, 1),
    "macro": (7, 0xaeb1d0, 0x50547e, 0, 1),
    "spare": (8, 0xf6cfc6, 0xe8a898, 0, 1),
    "used": (9, 0xe01010, 0xe01010, 0, 3),
    "M1": (11, 0x9040c0, 0x9040c0, 0, 2),
    "M2": (12, 0x1060e0, 0x1060e0, 0, 2),
    "M3": (13, 0x00a050, 0x00a050, 0, 2),
    "M4": (14, 0xf08000, 0xf08000, 0, 2),
    "upper": (15, 0x808080, 0x808080, 0, 2),
    "via": (16, 0x303030, 0x303030, 0, 1),
    "area": (17, 0xffffff, 0x000000, 1, 2),
    "label": (18, 0x202020, 0x202020, 0, 1),
}
CELL_KINDS = {"die", "core", "fill", "tap", "cell", "flop", "macro", "spare", "used"}
SPARE = re.compile(r"^spare_(c\d+_r\d+)_\w+$")


def read_boxes(path):
    dbu, net_count, shapes, used = None, None, [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"patch_image: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("dbu", "nets"):
            if fields[0] == "dbu":
                dbu = 1.0 / int(fields[1])
            else:
                net_count = int(fields[1])
            continue
        named = fields[:1] in (["wire"], ["via"], ["used"])
        if len(fields) != 5 + named or not named and fields[0] not in CELL_KINDS:
            raise SystemExit(f"patch_image: unparsed line {number} in {path}: {line.strip()}")
        box = db.Box(*(int(value) for value in fields[1:5]))
        kind = fields[0]
        if kind == "wire":
            kind = fields[5] if fields[5] in METALS else "upper"
        elif kind == "used":
            used.append((fields[5], box))
        shapes.append((kind, box))
    if dbu is None or net_count is None:
        raise SystemExit(f"patch_image: no dbu or nets line in {path}")
    return dbu, net_count, shapes, used


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: patch_image.py BOXES PNG COMMIT")
    boxes_path, png_path, commit = sys.argv[1:4]
    dbu, net_count, shapes, used = read_boxes(boxes_path)
    kinds = {kind for kind, _ in shapes}
    for kind in ("die", "used", "spare"):
        if kind not in kinds:
            raise SystemExit(f"patch_image: no {kind} boxes in {boxes_path}")
    if not kinds & set(METALS + ["upper"]):
        raise SystemExit(f"patch_image: no wires in {boxes_path}")

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("patch")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}
    font = db.TextGenerator.default_generator()

    def um(value):
        return round(value / dbu)

    def text(string, x, y, height):
        shape = font.text(string, dbu, height)
        top.shapes(layers["label"]).insert(shape.moved(db.Vector(x, y)))
        return shape.bbox().width()

    # Cuts are only a few nm wide and are drawn larger to be seen.
    least = um(VIA_SIDE)
    for index, (kind, box) in enumerate(shapes):
        if kind == "via" and min(box.width(), box.height()) < least:
            shapes[index] = (kind, box.enlarged(max(0, least - box.width()) // 2,
                                                max(0, least - box.height()) // 2))

    # WHOLE BLOCK
    die = next(box for kind, box in shapes if kind == "die")
    for kind, box in shapes:
        top.shapes(layers[kind]).insert(box)

    # PATCHED AREA
    area = db.Box()
    for kind, box in shapes:
        if kind not in CELL_KINDS:
            area += box
    for _, box in used:
        area += box
    area = area.enlarged(um(MARGIN), um(MARGIN)) & die
    top.shapes(layers["area"]).insert(area)

    # ZOOM PANEL
    # The patched area, magnified to the die width or to the height limit,
    # is drawn below the block and centred.
    scale = min(die.width() / area.width(), ZOOM_HEIGHT * die.height() / area.height())
    panel_width = round(area.width() * scale)
    panel_height = round(area.height() * scale)
    panel_left = die.left + (die.width() - panel_width) // 2
    panel_bottom = die.bottom - um(GAP) - panel_height
    zoom = db.ICplxTrans(scale, 0, False, panel_left - round(area.left * scale),
                         panel_bottom - round(area.bottom * scale))
    for kind, box in shapes:
        if kind in ("die", "core"):
            continue
        clipped = box & area
        if not clipped.empty():
            top.shapes(layers[kind]).insert(clipped.transformed(zoom))
    panel = db.Box(panel_left, panel_bottom, panel_left + panel_width, panel_bottom + panel_height)
    top.shapes(layers["core"]).insert(panel)
    top.shapes(layers["area"]).insert(panel)

    # Spare group names below their used cells
    groups = {}
    for name, box in used:
        match = SPARE.match(name)
        if not match:
            raise SystemExit(f"patch_image: {name} is not a spare cell name")
        groups[match.group(1)] = groups.get(match.group(1), db.Box()) + box
    for group, box in sorted(groups.items()):
        corner = box.transformed(zoom)
        text(group, corner.left, corner.bottom - um(1.5 + LABEL_HEIGHT), LABEL_HEIGHT)

    caption = (f"area ({area.left * dbu:.1f}, {area.bottom * dbu:.1f}) to "
               f"({area.right * dbu:.1f}, {area.top * dbu:.1f}) um, x{scale:.1f}: "
               f"{len(used)} spares used, {net_count} nets routed again")
    text(caption, die.left, panel_bottom - um(3 + LABEL_HEIGHT), LABEL_HEIGHT)

    # LEGEND
    entries = METALS + (["upper"] if "upper" in kinds else []) + ["via", "used", "spare"]
    names = {"upper": "M5+", "used": "used spare", "spare": "spare"}
    swatch = um(LABEL_HEIGHT)
    x = die.left
    y = panel_bottom - um(6 + 3 * LABEL_HEIGHT)
    for kind in entries:
        top.shapes(layers[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        x += swatch + um(1.5)
        x += text(names.get(kind, kind), x, y, LABEL_HEIGHT) + um(5)

    # TITLE
    text(f"sf_slice release 1.2 patch {commit}", die.left, die.top + um(3), TITLE_HEIGHT)

    # VIEW
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "patch"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, (number, fill, frame, dither, width) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = top.dbbox().enlarged(2.0, 2.0)
    height = max(1, round(WIDTH * frame.height() / frame.width()))
    view.save_image_with_options(png_path, WIDTH, height, 0, 1, 0, frame, False)
    print(f"patch_image: {len(used)} used spares and {net_count} nets drawn in {png_path}")


if __name__ == "__main__":
    main()
