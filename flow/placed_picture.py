#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BIN_UM = 0.54
FANOUT_LIMIT = 64
TICK_UM = 3.0
TEXT_UM = 3.6
FONT = 2

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x393b79, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94,
           0xf7b6d2, 0x9edae5]
NEUTRAL = 0x9a9a9a
MACRO_FILL = 0xe8e8ee
INK = 0x202020

MACRO_GROUPS = [("u_tlb", "TLB"), ("u_abuf", "activations"), ("u_wbuf", "weights"),
                ("u_acc", "accumulators"), ("u_fault", "save")]
PIN_GROUPS = [("AXI4", "m_axi_*", 0xc0392b, r"m_axi_"),
              ("descriptor", "desc_*", 0x1a5276, r"desc_"),
              ("walker", "ptw_*", 0x7d3c98, r"ptw_"),
              ("AHB-Lite", "ahb_*, irq, hresetn", 0x117a65, r"(ahb_|irq$|hresetn$)"),
              ("TAP, test", "TAP, scan, clocks, resets", 0xb9770e, r".")]
SIDES = {"N": "north", "S": "south", "W": "west", "E": "east"}


def fail(message):
    print(f"placed_picture: {message}")
    sys.exit(1)


def read_lefs(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        name = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
            elif words[0] == "CLASS" and kind == "MACRO" and name:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes, sites


def read_def(path):
    scale = 1000.0
    design = die = None
    rows, cells, pins, nets = [], [], [], []
    section, text, connecting = None, [], True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    rows.append((words[2], float(words[3]) / scale, float(words[4]) / scale,
                                 int(words[7]) * float(words[11]) / scale))
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section, text, connecting = words[0], [], True
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue

            # only the connections of a net are kept, never its wiring
            if section == "NETS":
                if connecting:
                    if "+" in words:
                        connecting = False
                        words = words[:words.index("+")]
                    text += words
            else:
                text += words
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text, connecting = [], True
                if section == "COMPONENTS":
                    cells.append(component(statement, scale))
                elif section == "PINS":
                    pin = port(statement, scale)
                    if pin:
                        pins.append(pin)
                else:
                    nets.append([name for name, _ in re.findall(r"\( (\S+) (\S+) \)", statement) if name != "PIN"])

    if die is None or not rows or not cells:
        fail(f"{path} has no die area, rows or components")
    return design, die, rows, cells, pins, nets


def component(statement, scale):
    words = statement.split()
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not match:
        fail(f"component {words[1]} is not placed")
    return words[1], words[2], float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3)


def port(statement, scale):
    name = statement.split()[1]
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        return None
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
    shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not place or not shape:
        fail(f"pin {name} has no placed shape")
    corners = [float(value) for value in shape.groups()]
    return (name, (float(place.group(1)) + (corners[0] + corners[2]) / 2) / scale,
            (float(place.group(2)) + (corners[1] + corners[3]) / 2) / scale)


def unit_of(name):
    first = re.split(r"[./]|\\\[", name)[0]
    return first if first.startswith("u_") and first != name else None


def assign_units(labels, open_cells, nets):
    # A flat netlist names only registers and macros by unit, so every other cell takes the unit
    # that most of its nets lead to, spreading outward from the registers one step per pass.
    # Nets wider than FANOUT_LIMIT (clocks, resets, scan enable) have no vote.
    reach = collections.defaultdict(list)
    for net in nets:
        if 1 < len(net) <= FANOUT_LIMIT:
            for member in net:
                if member in open_cells:
                    reach[member].append(net)
    passes = 0
    while True:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for net in reach[name]:
                for member in net:
                    unit = labels.get(member)
                    if unit:
                        votes[unit] += 1.0 / len(net)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            return passes
        labels.update(found)
        open_cells.difference_update(found)
        passes += 1


def blend(colour, alpha):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    return [(255 - alpha * (255 - value)) / 255.0 for value in channels]


def outline(box, width):
    corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]), (box[0], box[1])]
    return db.DPath([db.DPoint(x, y) for x, y in corners], width)


def text(shapes, string, x, y, size, rotate=False, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = FONT
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def text_width(string, size):
    return 0.9 * size * len(string)


def set_metadata(path, entries):
    # the viewer's own text chunks (cell name, view box) give way to the source of the picture
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    chunks, place = [], 8
    while place < len(data):
        length = struct.unpack(">I", data[place:place + 4])[0]
        chunks.append(data[place:place + 12 + length])
        place += 12 + length
    texts = []
    for key, value in entries:
        body = b"tEXt" + key.encode("latin-1") + b"\x00" + value.encode("latin-1")
        texts.append(struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body)))
    kept = [chunk for chunk in chunks[1:] if chunk[4:8] != b"tEXt"]
    open(path, "wb").write(data[:8] + chunks[0] + b"".join(texts) + b"".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes, classes, sites = read_lefs(args.lef)
    design, die, rows, cells, pins, nets = read_def(args.def_file)
    if rows[0][0] not in sites:
        fail(f"no LEF site {rows[0][0]}")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + sites[rows[0][0]][1])

    # cells and macros from their LEF sizes
    macros, standard = [], []
    skipped = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        kind = classes.get(master, "")
        if re.match(r"CORE (SPACER|WELLTAP)|ENDCAP", kind):
            skipped += 1
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            macros.append((name, master, box))
        else:
            standard.append((name, master, box))

    # units by name, then by connection
    labels = {name: unit_of(name) for name, _, _ in macros + standard if unit_of(name)}
    open_cells = {name for name, _, _ in standard if name not in labels}
    named = collections.Counter(labels[name] for name, _, _ in standard if name in labels)
    passes = assign_units(labels, open_cells, nets)
    buffers = {name for name, master, _ in standard
               if not unit_of(name) and re.match(r"(BUF|INV|HB|CKINV)", master) and not re.match(r"_\d+_", name)}
    shown = {name: (None if name in buffers else labels.get(name)) for name, _, _ in standard}
    totals = collections.Counter(shown.values())
    units = sorted((unit for unit in totals if unit), key=lambda unit: -totals[unit])
    if len(units) > len(PALETTE):
        fail(f"{len(units)} units but {len(PALETTE)} colours")
    colours = {unit: PALETTE[number] for number, unit in enumerate(units)}
    colours[None] = NEUTRAL
    for unit in units + [None]:
        print(f"{unit or 'no unit':12} {totals[unit]:7} cells, {named.get(unit, 0):6} by name")
    print(f"{len(standard)} standard cells, {len(macros)} macros, {skipped} fill and tap cells left out, "
          f"units spread over {passes} passes, {len(open_cells)} cells reached no unit")

    # placement density raster
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    lines = int((die[3] - die[1]) / BIN_UM) + 1
    area = [None] * (columns * lines)
    for name, _, (x0, y0, x1, y1) in standard:
        unit = shown[name]
        for column in range(int((x0 - die[0]) / BIN_UM), int((x1 - die[0]) / BIN_UM) + 1):
            left = die[0] + column * BIN_UM
            across = min(x1, left + BIN_UM) - max(x0, left)
            if across <= 0:
                continue
            for line in range(int((y0 - die[1]) / BIN_UM), int((y1 - die[1]) / BIN_UM) + 1):
                bottom = die[1] + line * BIN_UM
                up = min(y1, bottom + BIN_UM) - max(y0, bottom)
                if up <= 0:
                    continue
                slot = line * columns + column
                if area[slot] is None:
                    area[slot] = collections.Counter()
                area[slot][unit] += across * up
    red, green, blue = [], [], []
    for share in area:
        if share is None:
            pixel = [1.0, 1.0, 1.0]
        else:
            unit = max(share, key=share.get)
            pixel = blend(colours[unit], min(1.0, 0.4 + sum(share.values()) / BIN_UM ** 2))
        red.append(pixel[0])
        green.append(pixel[1])
        blue.append(pixel[2])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    styles = []

    def layer(fill, frame, width=1):
        number = len(styles) + 1
        styles.append((number, fill, frame, width))
        return top.shapes(layout.layer(number, 0))

    die_shapes = layer(INK, INK)
    core_shapes = layer(0x707070, 0x707070)
    macro_shapes = layer(MACRO_FILL, INK, 2)
    ink = layer(INK, INK, 0)
    swatches = {unit: layer(colours[unit], colours[unit]) for unit in units + [None]}
    die_shapes.insert(outline(die, 0.5))
    core_shapes.insert(outline(core, 0.25))

    # macros by group
    groups = collections.defaultdict(list)
    for name, master, box in macros:
        group = dict(MACRO_GROUPS).get(unit_of(name), unit_of(name) or "other")
        groups[group].append(master)
        index = re.search(r"\\\[(\d+)\\\]", name)
        label = f"{group} {index.group(1)}" if index else group
        macro_shapes.insert(db.DBox(*box))
        width, height = box[2] - box[0], box[3] - box[1]
        upright = height > width
        size = min(TEXT_UM, 0.45 * min(width, height), 0.85 * max(width, height) / text_width(label, 1.0))
        text(ink, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size, upright, db.HAlign.HAlignCenter)

    # pins by group and edge
    marks = collections.defaultdict(list)
    for name, x, y in pins:
        group = next(number for number, entry in enumerate(PIN_GROUPS) if re.match(entry[3], name))
        gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(gaps, key=gaps.get)
        marks[group, side].append(x if side in "NS" else y)
    pin_shapes = [layer(entry[2], entry[2], 0) for entry in PIN_GROUPS]
    for (group, side), places in marks.items():
        for place in places:
            low, high = place - 0.18, place + 0.18
            tick = {"N": (low, die[3], high, die[3] + TICK_UM), "S": (low, die[1] - TICK_UM, high, die[1]),
                    "W": (die[0] - TICK_UM, low, die[0], high), "E": (die[2], low, die[2] + TICK_UM, high)}[side]
            pin_shapes[group].insert(db.DBox(*tick))
    edge_labels = collections.defaultdict(list)
    for group in range(len(PIN_GROUPS)):
        counts = {side: len(places) for (number, side), places in marks.items() if number == group}
        if counts:
            side = max(counts, key=counts.get)
            places = sorted(marks[group, side])
            edge_labels[side].append([places[len(places) // 2], group])
    for side, entries in edge_labels.items():
        entries.sort()
        low = die[0] if side in "NS" else die[1]
        high = die[2] if side in "NS" else die[3]
        for entry in entries:
            span = text_width(PIN_GROUPS[entry[1]][0], TEXT_UM)
            entry[0] = min(max(entry[0], low + span / 2), high - span / 2)
        for before, after in zip(entries, entries[1:]):
            need = (text_width(PIN_GROUPS[before[1]][0], TEXT_UM) + text_width(PIN_GROUPS[after[1]][0], TEXT_UM)) / 2 + 2
            after[0] = max(after[0], before[0] + need)
        for place, group in entries:
            offset = TICK_UM + 1
            shapes = pin_shapes[group]
            if side == "N":
                text(shapes, PIN_GROUPS[group][0], place, die[3] + offset, TEXT_UM, False,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
            elif side == "S":
                text(shapes, PIN_GROUPS[group][0], place, die[1] - offset, TEXT_UM, False,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            elif side == "W":
                text(shapes, PIN_GROUPS[group][0], die[0] - offset, place, TEXT_UM, True,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
            else:
                text(shapes, PIN_GROUPS[group][0], die[2] + offset, place, TEXT_UM, True,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

    # legend
    margin = TICK_UM + 2 + 1.2 * TEXT_UM
    left = die[2] + margin + 6
    step = 1.4 * TEXT_UM
    y = die[3] + TICK_UM
    legend_right = left

    def row(shapes, string, line=False):
        nonlocal y, legend_right
        y -= step
        legend_right = max(legend_right, left + 2.2 * TEXT_UM + text_width(string, TEXT_UM))
        if line:
            shapes.insert(db.DPath([db.DPoint(left, y), db.DPoint(left + 1.6 * TEXT_UM, y)], 0.5))
        else:
            shapes.insert(db.DBox(left, y - 0.4 * TEXT_UM, left + 1.6 * TEXT_UM, y + 0.4 * TEXT_UM))
        text(ink, string, left + 2.2 * TEXT_UM, y, TEXT_UM)

    def note(string, indent=2.2 * TEXT_UM):
        nonlocal y, legend_right
        y -= step * 0.85
        legend_right = max(legend_right, left + indent + text_width(string, 0.8 * TEXT_UM))
        text(ink, string, left + indent, y, TEXT_UM * 0.8)

    def heading(string):
        nonlocal y
        y -= step * 1.3
        text(ink, string, left, y, TEXT_UM * 1.1)

    heading("Standard cells by unit")
    for unit in units:
        row(swatches[unit], f"{unit}  {totals[unit]:,}")
    row(swatches[None], f"buffers, no unit  {totals[None]:,}")
    note("Unnamed logic takes the unit", 0)
    note("that most of its nets reach.", 0)
    heading("Macros")
    order = [group for _, group in MACRO_GROUPS]
    for group in sorted(groups, key=lambda group: order.index(group) if group in order else len(order)):
        masters = groups[group]
        shape = re.search(r"\d+x\d+$", masters[0])
        row(macro_shapes, f"{group}  {len(masters)} x {shape.group(0) if shape else masters[0]}")
    heading("Pins")
    for group, (label, pattern, _, _) in enumerate(PIN_GROUPS):
        count = sum(len(places) for (number, _), places in marks.items() if number == group)
        sides = sorted({SIDES[side] for (number, side) in marks if number == group})
        row(pin_shapes[group], f"{label}  {count}, {', '.join(sides)}")
        note(pattern)
    heading("Outlines")
    row(die_shapes, f"die  {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", True)
    row(core_shapes, f"core  {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um", True)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(FONT))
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
    raster = lay.Image(columns, lines, db.DCplxTrans(BIN_UM, 0, False, db.DVector(die[0], die[1])), red, green, blue)
    view.insert_image(raster)
    frame = db.DBox(die[0] - margin, min(die[1] - margin, y - step), legend_right + 2, die[3] + margin)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, frame, False)
    set_metadata(args.output, [("Title", f"{design} placed layout by unit"), ("Source", args.def_file),
                               ("Software", "flow/placed_picture.py")])
    print(f"wrote {args.output}: {args.width} x {height} px from {args.def_file}")


if __name__ == "__main__":
    main()
