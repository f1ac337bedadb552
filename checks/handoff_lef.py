import argparse
import re
import sys
import tomllib

# DEF orientation as a map of a shape's corner (x, y) about the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# die box and pins (name -> direction, use, set of (layer, rect)) of a DEF, in database units
def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"{path}: die area is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[0] == "PINS":
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise SystemExit(f"{path}: no END PINS")
                pins = parse_def_pins("".join(text), path)
                break
    if units is None or die is None or not pins:
        raise SystemExit(f"{path}: units, die area or pins not found")
    return units, die, pins


def parse_def_pins(text, path):
    pins = {}
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            if entry:
                raise SystemExit(f"{path}: unread pin entry: {entry[:80]}")
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        # each port lists its layers and ends with its placement
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise SystemExit(f"{path}: pin {name} has a port without placement")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = sorted(origin_x + corner[0] for corner in corners)
                ys = sorted(origin_y + corner[1] for corner in corners)
                shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
        if not shapes:
            raise SystemExit(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return pins


# size, pins and obstructions of the one macro in an abstract LEF, in database units
def read_lef(path, units):
    def dbu(word):
        return round(float(word) * units)

    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ;").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path}:{number}: more than one macro")
                macro = words[1]
            elif macro is None:
                continue
            elif key == "SIZE":
                size = (dbu(words[1]), dbu(words[3]))
            elif key == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": set()})
                layer = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise SystemExit(f"{path}:{number}: unread shape: {line.strip()}")
                x1, y1, x2, y2 = (dbu(value) for value in values)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].add((layer, rect))
                else:
                    raise SystemExit(f"{path}:{number}: shape outside a pin or obstruction")
            elif key in ("POLYGON", "PATH", "VIA"):
                raise SystemExit(f"{path}:{number}: {key} shapes are not read by this check")
            elif key == "END":
                if len(words) > 1 and pin is not None and words[1] != ";":
                    pin = None
                elif in_obs and len(words) == 1:
                    in_obs = False
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro or no size")
    return macro, size, pins, obstructions


# true when the union of rects covers box
def covers(rects, box):
    left, bottom, right, top = box
    xs = sorted({left, right} | {x for rect in rects for x in (rect[0], rect[2]) if left < x < right})
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x1 and rect[2] >= x2)
        reach = bottom
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < top:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--config", required=True, help="sign-off configuration with [routing] top_supply_layer")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that the obstructions must cover")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        top_supply_layer = tomllib.load(handle).get("routing", {}).get("top_supply_layer")
    if not top_supply_layer:
        raise SystemExit(f"{args.config}: no [routing] top_supply_layer")

    units, die, def_pins = read_def(args.def_file)
    macro, size, lef_pins, obstructions = read_lef(args.lef, units)
    results = []

    # outline
    die_size = (die[2] - die[0], die[3] - die[1])
    ok = size == die_size
    results.append(("lef_outline", f"{macro} {size[0] / units:g} x {size[1] / units:g} um, DEF die {die_size[0] / units:g} x {die_size[1] / units:g} um", ok))

    # pin names
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    text = f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins"
    if missing:
        text += f", missing {' '.join(missing[:5])}"
    if extra:
        text += f", not in DEF {' '.join(extra[:5])}"
    results.append(("lef_pin_names", text, not missing and not extra))

    # layers, positions and direction of each pin; LEF shapes count from the die's lower left
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                    for layer, (x1, y1, x2, y2) in def_pins[name]["shapes"]}
        if lef_pins[name]["shapes"] != expected:
            layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
            wrong.append(f"{name} (shapes differ, LEF layers {','.join(layers)})")
        elif lef_pins[name]["direction"] != def_pins[name]["direction"]:
            wrong.append(f"{name} (direction {lef_pins[name]['direction']} against {def_pins[name]['direction']})")
    shape_count = sum(len(pin["shapes"]) for pin in lef_pins.values())
    text = f"{shape_count} pin shapes checked"
    if wrong:
        text += f", {len(wrong)} pins differ: {' '.join(wrong[:5])}"
    results.append(("lef_pin_shapes", text, not wrong))

    # obstructions over the whole outline on the signal layers
    outline = (0, 0, size[0], size[1])
    open_layers = [layer for layer in args.obstruct if not covers(obstructions.get(layer, []), outline)]
    text = f"obstructions on {','.join(sorted(obstructions))}"
    if open_layers:
        text += f", not covering the outline on {','.join(open_layers)}"
    else:
        text += f", covering the outline on {args.obstruct[0]} to {args.obstruct[-1]}"
    results.append(("lef_obstructions", text, not open_layers))

    # supply pins: on the top supply layer, with straps across the whole block
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    faults = []
    for name, pin in sorted(supplies.items()):
        straps = [rect for layer, rect in pin["shapes"] if layer == top_supply_layer
                  and (rect[3] - rect[1] == size[1] or rect[2] - rect[0] == size[0])]
        if not straps:
            faults.append(f"{name} has no full-length shape on {top_supply_layer}")
    others = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]} - {top_supply_layer})
    text = f"{' '.join(sorted(supplies)) or 'no supply pin'} on {top_supply_layer}"
    if others:
        text += f" (also on {','.join(others)})"
    if faults:
        text += ", " + "; ".join(faults)
    results.append(("lef_supply_pins", text, len(supplies) >= 2 and not faults))

    for item, text, ok in results:
        print(f"{item} {text} {'PASS' if ok else 'FAIL'}")
    return 0 if all(ok for _, _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
