import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from placed_picture import INK, MACRO_FILL, MACRO_GROUPS, blend, outline, read_lefs, set_metadata, text, text_width, unit_of

ADDED = 0xd62728
ADDED_FRAME = 0x9b1b1c
REMOVED = 0x1f77b4
REMOVED_FRAME = 0x15507a
KEPT = 0xc2c2c2
KEPT_FRAME = 0x9a9a9a
FILL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
BIN_UM = 1.08
MARGIN_UM = 5.0
MARK_UM = 1.6
ZOOM_SHARE = 1.05
GAP = 14.0
TEXT = 6.5


def fail(message):
    sys.exit(f"eco1_picture: {message}")


def read_components(path):
    scale, design, die, cells = 1000.0, None, None, {}
    inside, statement = False, ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["UNITS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match:
                fail(f"component {words[1]} in {path} is not placed")
            cells[words[1]] = (words[2], float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3))
            statement = ""
    if die is None or not cells:
        fail(f"{path} has no die area or components")
    return design, die, cells


def read_names(path):
    names = open(path).read().split()
    if not names:
        fail(f"{path} lists no cells")
    return names


def cell_box(name, cell, sizes):
    master, x, y, orient = cell
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def nice_length(span):
    for length in (100, 50, 20, 10, 5, 2, 1):
        if length <= span:
            return length
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("output")
    args = parser.parse_args()
    for path in [args.def_file, args.base, args.added, args.removed] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    sizes, classes, _ = read_lefs(args.lef)
    design, die, cells = read_components(args.def_file)
    _, _, base = read_components(args.base)
    added = read_names(args.added)
    removed = read_names(args.removed)
    for name in added:
        if name not in cells:
            fail(f"added cell {name} is not in {args.def_file}")
    for name in removed:
        if name not in base:
            fail(f"removed cell {name} is not in {args.base}")

    # cells of the changed layout, fill and taps left out
    added_names = set(added)
    added_boxes = [cell_box(name, cells[name], sizes) for name in added]
    removed_boxes = [cell_box(name, base[name], sizes) for name in removed]
    macros, kept = [], []
    for name, cell in cells.items():
        box = cell_box(name, cell, sizes)
        if classes.get(cell[0], "").startswith("BLOCK"):
            macros.append((name, box))
        elif name not in added_names and not FILL_CELL.match(cell[0]):
            kept.append(box)

    # region of the change
    region = db.DBox()
    for box in added_boxes + removed_boxes:
        region += box
    region = region.enlarged(MARGIN_UM, MARGIN_UM) & db.DBox(*die)
    scale = ZOOM_SHARE * (die[2] - die[0]) / region.width()
    zoom = db.DCplxTrans(scale, 0, False, db.DVector(die[2] + GAP - scale * region.left, die[3] - scale * region.top))
    panel = region.transformed(zoom)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco1")
    styles = []

    def layer(fill, frame, width=1):
        number = len(styles) + 1
        styles.append((number, fill, frame, width))
        return top.shapes(layout.layer(number, 0))

    kept_shapes = layer(KEPT, KEPT_FRAME)
    macro_shapes = layer(MACRO_FILL, INK, 1)
    removed_shapes = layer(REMOVED, REMOVED_FRAME)
    added_shapes = layer(ADDED, ADDED_FRAME)
    ink = layer(INK, INK, 0)

    # whole die
    ink.insert(outline(die, 0.6))
    for name, box in macros:
        macro_shapes.insert(box)
        group = dict(MACRO_GROUPS).get(unit_of(name), unit_of(name) or "macro")
        upright = box.height() > box.width()
        size = min(TEXT * 0.7, 0.85 * max(box.width(), box.height()) / text_width(group, 1.0))
        if size > TEXT * 0.5:
            text(ink, group, box.center().x, box.center().y, size, upright, db.HAlign.HAlignCenter)
    for boxes, shapes in ((removed_boxes, removed_shapes), (added_boxes, added_shapes)):
        for box in boxes:
            shapes.insert(db.DBox(box.center(), box.center()).enlarged(MARK_UM / 2, MARK_UM / 2))
    ink.insert(outline((region.left, region.bottom, region.right, region.top), 0.5))

    # enlarged region
    for box in kept:
        if box.overlaps(region):
            kept_shapes.insert((box & region).transformed(zoom))
    for _, box in macros:
        if box.overlaps(region):
            macro_shapes.insert((box & region).transformed(zoom))
    for box in removed_boxes:
        removed_shapes.insert(box.transformed(zoom))
    for box in added_boxes:
        added_shapes.insert(box.transformed(zoom))
    ink.insert(outline((panel.left, panel.bottom, panel.right, panel.top), 0.6))
    for corner in (region.p2, db.DPoint(region.right, region.bottom)):
        target = db.DPoint(panel.left, zoom.trans(corner).y)
        ink.insert(db.DPath([corner, target], 0.25))

    # titles
    text(ink, f"{design} die  {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", die[0], die[3] + 4,
         TEXT, False, db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)
    text(ink, f"ECO 1 region  {region.width():.1f} x {region.height():.1f} um", panel.left, panel.top + 4,
         TEXT, False, db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)

    # scale bars
    def scale_bar(x, y, magnification, span):
        length = nice_length(span)
        end = x + length * magnification
        ink.insert(db.DPath([db.DPoint(x, y), db.DPoint(end, y)], 0.8))
        for place in (x, end):
            ink.insert(db.DPath([db.DPoint(place, y - 1.5), db.DPoint(place, y + 1.5)], 0.8))
        text(ink, f"{length} um", end + 3, y, TEXT * 0.85)

    scale_bar(die[0], die[1] - 8, 1.0, (die[2] - die[0]) / 4)
    scale_bar(panel.left, panel.bottom - 8, scale, region.width() / 4)

    # legend
    left = die[0]
    y = die[1] - 22

    def row(shapes, string):
        nonlocal y
        shapes.insert(db.DBox(left, y - 0.45 * TEXT, left + 1.8 * TEXT, y + 0.45 * TEXT))
        text(ink, string, left + 2.5 * TEXT, y, TEXT)
        y -= 1.6 * TEXT

    row(added_shapes, f"added by ECO 1  {len(added)}")
    row(removed_shapes, f"removed, at the 1.0 place  {len(removed)}")
    reused = sum(any((box & other).area() > 1e-4 for other in added_boxes) for box in removed_boxes)
    text(ink, f"{reused} of these places hold added cells.", left + 2.5 * TEXT, y + 0.2 * TEXT, TEXT * 0.85)
    y -= 1.4 * TEXT
    row(kept_shapes, "1.0 cells, unchanged")
    row(macro_shapes, f"SRAM macros  {len(macros)}")
    text(ink, "Fill and tap cells are not drawn.", left, y, TEXT * 0.85)
    y -= TEXT

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # standard cell density of the whole die
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    lines = int((die[3] - die[1]) / BIN_UM) + 1
    area = [0.0] * (columns * lines)
    for box in kept:
        slot = int((box.center().y - die[1]) / BIN_UM) * columns + int((box.center().x - die[0]) / BIN_UM)
        area[slot] += box.area()
    pixels = [blend(KEPT, min(1.0, 0.9 * share / BIN_UM ** 2)) if share else [1.0, 1.0, 1.0] for share in area]
    red, green, blue = ([pixel[channel] for pixel in pixels] for channel in range(3))
    view.insert_image(lay.Image(columns, lines, db.DCplxTrans(BIN_UM, 0, False, db.DVector(die[0], die[1])),
                                red, green, blue))

    frame = db.DBox(die[0] - 6, min(y, panel.bottom - 14), panel.right + 6, max(die[3], panel.top) + 4 + 1.8 * TEXT)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, frame, False)
    set_metadata(args.output, [("Title", f"{design} cells changed by ECO 1"),
                               ("Source", f"{args.def_file} against {args.base}"),
                               ("Software", "eco/eco1_picture.py")])
    print(f"added {len(added)}, removed {len(removed)} ({reused} places reused), "
          f"{len(kept)} unchanged cells, {len(macros)} macros, region {region.width():.1f} x {region.height():.1f} um at ({region.left:.1f}, {region.bottom:.1f})")
    print(f"wrote {args.output}: {args.width} x {height} px")


if __name__ == "__main__":
    main()
