import sys

import numpy
import klayout.db as db
import klayout.lay as lay

WIDTH = 800
LEGEND_HEIGHT = 26  # px
STRAP_WIDTH = 0.1  # um
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# name, GDS layer, colour, opacity
WIRES = [
    ("M2", 20, 0x8fa8d8, 0.5),
    ("M3", 30, 0x8fc8a0, 0.5),
    ("M4", 40, 0xf0a030, 0.9),
    ("M5", 50, 0xd04080, 1.0),
    ("M6", 60, 0x2090d0, 1.0),
    ("M7", 70, 0xc01010, 1.0),
]


def main():
    gds_path, png_path, *lef_paths = sys.argv[1:]

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    die = top.bbox()
    if die.empty():
        raise SystemExit(f"routed_image: {gds_path} has an empty top cell")

    # CANVAS
    step = -(-die.width() // WIDTH)
    columns = -(-die.width() // step)
    rows = -(-die.height() // step) + LEGEND_HEIGHT
    origin = die.p1 - db.Vector(0, LEGEND_HEIGHT * step)
    image = numpy.full((rows, columns, 3), 255.0)

    def paint(region, colour, opacity=1.0):
        pixel = db.Vector(step, step)
        area = numpy.array(region.rasterize(origin, pixel, pixel, columns, rows))
        alpha = numpy.clip(area[::-1] / step**2 * opacity, 0, 1)[:, :, None]
        rgb = numpy.array([colour >> 16, (colour >> 8) & 255, colour & 255])
        image[:] = image * (1 - alpha) + rgb * alpha

    def frame(box, width):
        return db.Region(box) - db.Region(box).sized(-round(width / layout.dbu))

    # MACROS
    # The SRAM cells are empty in the GDS, so their outlines come from the LEF.
    outline = layout.layer()
    for lef_path in lef_paths:
        lef = db.Layout()
        lef.read(lef_path)
        for macro in lef.each_cell():
            if layout.has_cell(macro.name):
                box = macro.dbbox().to_itype(layout.dbu)
                layout.cell(macro.name).shapes(outline).insert(box)
    macros = db.Region(top.begin_shapes_rec(outline))

    # STANDARD CELLS
    cells, fill = db.Region(), db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA"):
            continue
        if inst.cell.bbox().empty():
            raise SystemExit(f"routed_image: {name} is empty in the GDS, give its LEF")
        if inst.cell.shapes(outline).is_empty():
            (fill if name.startswith(FILL_PREFIXES) else cells).insert(inst.bbox())

    paint(fill, 0xeeece6)
    paint(cells, 0xccd0d8)
    paint(macros, 0x54608f)

    # SIGNAL ROUTING
    # Shapes wider than STRAP_WIDTH are supply straps and are left out. Coverage
    # is doubled because a layer at full use fills about half of every pixel.
    limit = STRAP_WIDTH / layout.dbu
    wire_count = 0
    for name, number, colour, opacity in WIRES:
        wires = db.Region()
        for shape in top.shapes(layout.layer(number, 0)).each():
            box = shape.bbox()
            if min(box.width(), box.height()) < limit:
                wires.insert(shape.polygon)
        wire_count += wires.count()
        paint(wires, colour, 2 * opacity)
    if wire_count == 0:
        raise SystemExit(f"routed_image: no signal wires in {gds_path}")

    # OUTLINES
    edges = db.Region()
    for macro in macros.each():
        edges += frame(macro.bbox(), 0.35)
    paint(edges, 0x1c2340)
    paint(frame(die, 0.5), 0x000000)

    # LEGEND
    font = db.TextGenerator.default_generator()
    swatch = round(2.4 / layout.dbu)
    for position, (name, _, colour, _) in enumerate(WIRES):
        corner = origin + db.Vector(position * 60 * step + 4 * step, 7 * step)
        paint(db.Region(db.Box(corner, corner + db.Vector(swatch, swatch))), colour)
        label = font.text(name, layout.dbu, 3.4)
        paint(label.moved(corner + db.Vector(swatch + 4 * step, 0)), 0x303030)

    # PNG
    # Colours are rounded to steps of 8 to keep the file near 300 KB.
    pixels = (numpy.round(image / 8) * 8).clip(0, 255).astype(numpy.uint32)
    packed = 0xff000000 | pixels[:, :, 0] << 16 | pixels[:, :, 1] << 8 | pixels[:, :, 2]
    buffer = lay.PixelBuffer(columns, rows)
    for y, row in enumerate(packed.tolist()):
        for x, value in enumerate(row):
            buffer.set_pixel(x, y, value)
    buffer.write_png(png_path)


if __name__ == "__main__":
    main()
