#!/usr/bin/env python3
import argparse
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from ir_map import colour, write_png

STEP_CYCLES = 1024
TILE_UM = 50.0
SRAM_ACTIVE_MW = 3.0
SRAM_DISABLED_MW = 0.2
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")
MACROS = 22
MIN_ANNOTATED = 0.95


def fail(message):
    print(f"ir_profile: {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")


def figures(log):
    values = {}
    for line in open(log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = words[2]
    return values


def macro_enables(path):
    design = nl.Netlist(path)
    macros = {}
    for name, (master, pins) in design.instances.items():
        if nl.LIBRARY.kind.get(master, "").startswith("BLOCK"):
            macros[name] = [pins[pin][0] for pin in ENABLE_PINS if pin in pins and pins[pin][0] is not None]
    return macros


# clk rising edges, each with the macros enabled just before it, and value changes by time
def scan_dump(vcd, macros, begin_ps, end_ps):
    nets = {net for names in macros.values() for net in names} | {"clk"}
    codes = {}
    with open(vcd) as text:
        for line in text:
            if line.startswith("$var"):
                words = line.split()
                name = words[4].lstrip("\\")
                if name in nets:
                    codes.setdefault(words[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        missing = sorted(net for net in nets if not any(net in names for names in codes.values()))
        if missing:
            fail(f"{len(missing)} clk and macro enable nets not in {vcd}, first {missing[0]}")

        value = {net: "x" for net in nets}
        edges = []
        changes = []
        time = None
        saved = {}
        rose = False
        count = 0

        def close_time():
            if time is None or not begin_ps <= time < end_ps:
                return
            changes.append((time, count))
            if rose:
                before = lambda net: saved.get(net, value[net])
                edges.append((time, [name for name, names in macros.items() if any(before(net) == "1" for net in names)]))

        for line in text:
            char = line[0]
            if char == "#":
                close_time()
                time = int(line[1:])
                saved = {}
                rose = False
                count = 0
                continue
            count += 1
            if char in "01xzXZ":
                names = codes.get(line[1:].strip())
                if names:
                    for name in names:
                        if name == "clk" and value[name] == "0" and char == "1":
                            rose = True
                        saved.setdefault(name, value[name])
                        value[name] = char
        close_time()
    return edges, changes


def steps(arguments):
    need(arguments.log, arguments.vcd, arguments.netlist)
    values = figures(arguments.log)
    for key in ("workload_start_ns", "workload_end_ns", "dump_start_ns", "dump_end_ns"):
        if key not in values:
            fail(f"no FIGURE {key} in {arguments.log}")
    start_ps = round(float(values["workload_start_ns"]) * 1000)
    end_ps = round(float(values["workload_end_ns"]) * 1000)
    if round(float(values["dump_start_ns"]) * 1000) > start_ps or round(float(values["dump_end_ns"]) * 1000) < end_ps:
        fail(f"the dump ({values['dump_start_ns']} to {values['dump_end_ns']} ns) does not cover the workload")

    macros = macro_enables(arguments.netlist)
    if len(macros) != MACROS:
        fail(f"expected {MACROS} macros in {arguments.netlist}, found {len(macros)}")
    edges, changes = scan_dump(arguments.vcd, macros, start_ps, end_ps)
    if len(edges) < 2:
        fail(f"{arguments.vcd} has {len(edges)} clk edges in the workload")
    period_ps = statistics.median(b[0] - a[0] for a, b in zip(edges, edges[1:]))
    step_ps = STEP_CYCLES * period_ps
    count = math.ceil((end_ps - start_ps) / step_ps)

    os.makedirs(arguments.out, exist_ok=True)
    problems = []
    with open(os.path.join(arguments.out, "steps.txt"), "w") as step_file, \
            open(os.path.join(arguments.out, "access.txt"), "w") as access_file:
        for index in range(count):
            begin = round(start_ps + index * step_ps)
            end = min(end_ps, round(start_ps + (index + 1) * step_ps))
            inside = [enabled for time, enabled in edges if begin <= time < end]
            events = sum(number for time, number in changes if begin <= time < end)
            expected = round((end - begin) / period_ps)
            if not inside or not events:
                problems.append(f"step {index} ({begin / 1000:.1f} to {end / 1000:.1f} ns) has no activity in the dump")
            elif abs(len(inside) - expected) > 1:
                problems.append(f"step {index} ({begin / 1000:.1f} to {end / 1000:.1f} ns) has {len(inside)} clk cycles "
                                f"in the dump, {expected} expected")
            step_file.write(f"{index} {begin} {end}\n")
            for name in macros:
                access_file.write(f"{index} {name} {sum(name in enabled for enabled in inside)} {len(inside)}\n")
    print(f"{count} steps of {STEP_CYCLES} clk cycles ({step_ps / 1000:.3f} ns) from {start_ps / 1000:.1f} to "
          f"{end_ps / 1000:.1f} ns, clk period {period_ps} ps")
    for problem in problems:
        print(f"ir_profile: {problem}")
    if problems:
        sys.exit(1)


def read_annotation(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    return counts


def overlap(low, high, tile_low, tile_high):
    return max(0.0, min(high, tile_high) - max(low, tile_low))


def profile(arguments):
    folder = arguments.dir
    need(*(os.path.join(folder, name) for name in ("steps.txt", "access.txt", "die.txt")))
    step_list = [tuple(int(word) for word in line.split()) for line in open(os.path.join(folder, "steps.txt")) if line.strip()]
    if not step_list:
        fail(f"no steps in {folder}/steps.txt")
    rates = {}
    for line in open(os.path.join(folder, "access.txt")):
        index, name, enabled, cycles = line.split()
        rates[(int(index), name)] = int(enabled) / int(cycles) if int(cycles) else 0.0
    die = [float(word) for word in open(os.path.join(folder, "die.txt")).read().split()]
    columns = math.ceil((die[2] - die[0]) / TILE_UM)
    rows = math.ceil((die[3] - die[1]) / TILE_UM)
    tiles = [(column, row) for row in range(rows) for column in range(columns)]

    def tile_name(tile):
        return f"x{die[0] + tile[0] * TILE_UM:.0f}_y{die[1] + tile[1] * TILE_UM:.0f}"

    table = []
    for index, begin, end in step_list:
        stem = os.path.join(folder, f"step_{index:02d}")
        need(stem + ".power", stem + ".annotation")
        counts = read_annotation(stem + ".annotation")
        total_pins = sum(counts.values())
        if "vcd" not in counts or not total_pins:
            fail(f"{stem}.annotation has no pin counts")
        share = counts["vcd"] / total_pins
        if share < MIN_ANNOTATED:
            fail(f"step {index}: {counts['vcd']} of {total_pins} pins ({100 * share:.1f}%) annotated from the dump, "
                 f"at least {100 * MIN_ANNOTATED:.0f}% needed")

        power = {tile: 0.0 for tile in tiles}
        cells = 0.0
        library_macro = 0.0
        sram = 0.0
        macros = 0
        for line in open(stem + ".power"):
            name, master, x, y, width, height, watts = line.split()
            x, y, width, height, milliwatts = float(x), float(y), float(width), float(height), 1e3 * float(watts)
            name = name.replace("\\", "")
            if (index, name) in rates:
                # a macro counts by its access rate, shared over the tiles that it covers
                library_macro += milliwatts
                milliwatts = SRAM_DISABLED_MW + (arguments.sram_active_mw - SRAM_DISABLED_MW) * rates[(index, name)]
                sram += milliwatts
                macros += 1
                area = width * height
                for column, row in tiles:
                    part = overlap(x - width / 2, x + width / 2, die[0] + column * TILE_UM, die[0] + (column + 1) * TILE_UM) \
                        * overlap(y - height / 2, y + height / 2, die[1] + row * TILE_UM, die[1] + (row + 1) * TILE_UM) / area
                    power[(column, row)] += part * milliwatts
                continue
            cells += milliwatts
            column = min(columns - 1, max(0, int((x - die[0]) // TILE_UM)))
            row = min(rows - 1, max(0, int((y - die[1]) // TILE_UM)))
            power[(column, row)] += milliwatts
        if macros != MACROS:
            fail(f"step {index}: {macros} macros in {stem}.power, {MACROS} expected")
        if cells <= 0.0:
            fail(f"step {index}: no standard-cell power")
        table.append({"index": index, "begin": begin, "end": end, "cells": cells, "sram": sram,
                      "library_macro": library_macro, "total": cells + sram, "tiles": power, "annotated": share})

    # the hot spot is the step and tile of highest power
    hot = max(table, key=lambda step: max(step["tiles"].values()))
    hot_tile = max(hot["tiles"], key=hot["tiles"].get)
    span = sum(step["end"] - step["begin"] for step in table)
    mean_tile = sum(step["tiles"][hot_tile] * (step["end"] - step["begin"]) for step in table) / span
    mean_total = sum(step["total"] * (step["end"] - step["begin"]) for step in table) / span

    print(f"source: {arguments.source}")
    print(f"{'step':>4} {'from ns':>9} {'to ns':>9} {'cells mW':>9} {'SRAM mW':>8} {'total mW':>9} {'hottest tile':>13} {'mW':>7} {'pins from dump':>15}")
    for step in table:
        tile = max(step["tiles"], key=step["tiles"].get)
        print(f"{step['index']:>4} {step['begin'] / 1000:>9.1f} {step['end'] / 1000:>9.1f} {step['cells']:>9.2f} "
              f"{step['sram']:>8.2f} {step['total']:>9.2f} {tile_name(tile):>13} {step['tiles'][tile]:>7.2f} "
              f"{100 * step['annotated']:>14.1f}%")
    print(f"hot spot: tile {tile_name(hot_tile)} ({TILE_UM:.0f} um square from its lower left corner) at step {hot['index']}, "
          f"{hot['begin'] / 1000:.1f} to {hot['end'] / 1000:.1f} ns")
    print(f"  tile  {hot['tiles'][hot_tile]:7.2f} mW against its workload mean of {mean_tile:.2f} mW, "
          f"{100 * (hot['tiles'][hot_tile] / mean_tile - 1):+.1f}%")
    print(f"  block {hot['total']:7.2f} mW against the workload mean of {mean_total:.2f} mW, "
          f"{100 * (hot['total'] / mean_total - 1):+.1f}%")
    print(f"  library macro power {hot['library_macro']:.2f} mW of that step set aside for the SRAM count of {hot['sram']:.2f} mW")

    run = f"{arguments.source}, {len(table)} steps of {STEP_CYCLES} clk cycles"
    with open(arguments.csv, "w") as out:
        out.write(f"# generated by checks/ir_profile.py from {run}\n")
        out.write(",".join(["step", "start_ns", "end_ns", "total_mW"] + [f"{tile_name(tile)}_mW" for tile in tiles]) + "\n")
        for step in table:
            out.write(",".join([str(step["index"]), f"{step['begin'] / 1000:.3f}", f"{step['end'] / 1000:.3f}",
                                f"{step['total']:.3f}"] + [f"{step['tiles'][tile]:.3f}" for tile in tiles]) + "\n")
    with open(arguments.toml, "w") as out:
        out.write(f"# generated by checks/ir_profile.py from {run}: the step with the hottest {TILE_UM:.0f} um tile\n")
        out.write("[power]\n")
        out.write(f"from_ns = {hot['begin'] / 1000:.3f}\n")
        out.write(f"to_ns = {hot['end'] / 1000:.3f}\n")
    draw(arguments.png, table, hot, die, columns, rows, arguments.array_box)
    print(f"wrote {arguments.csv}, {arguments.toml} and {arguments.png}")


# 5 x 7 glyphs, one number a row, high bit on the left
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), "-": (0, 0, 0, 31, 0, 0, 0), ",": (0, 0, 0, 0, 12, 4, 8),
    " ": (0, 0, 0, 0, 0, 0, 0), ":": (0, 12, 12, 0, 12, 12, 0), "/": (0, 1, 2, 4, 8, 16, 0),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
}


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = [[background] * width for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[int(y)][int(x)] = rgb

    def box(self, left, top, right, bottom, rgb):
        for y in range(int(top), int(bottom)):
            for x in range(int(left), int(right)):
                self.dot(x, y, rgb)

    def outline(self, left, top, right, bottom, rgb, width=1, dash=0):
        for x in range(int(left), int(right) + 1):
            if not dash or (x // dash) % 2 == 0:
                for offset in range(width):
                    self.dot(x, top + offset, rgb)
                    self.dot(x, bottom - offset, rgb)
        for y in range(int(top), int(bottom) + 1):
            if not dash or (y // dash) % 2 == 0:
                for offset in range(width):
                    self.dot(left + offset, y, rgb)
                    self.dot(right - offset, y, rgb)

    def line(self, x0, y0, x1, y1, rgb, width=2):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for number in range(steps + 1):
            x = x0 + (x1 - x0) * number / steps
            y = y0 + (y1 - y0) * number / steps
            self.box(x - width // 2, y - width // 2, x - width // 2 + width, y - width // 2 + width, rgb)

    def text(self, x, y, words, rgb, scale=2):
        for place, char in enumerate(words.upper()):
            for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "])):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.box(x + (6 * place + column) * scale, y + row * scale,
                                 x + (6 * place + column + 1) * scale, y + (row + 1) * scale, rgb)

    def text_width(self, words, scale=2):
        return 6 * len(words) * scale


def draw(path, table, hot, die, columns, rows, array_box):
    white, grey, black = (255, 255, 255), (150, 150, 150), (0, 0, 0)
    total_colour, tile_colour = (40, 90, 200), (220, 30, 30)
    scale = 3.0
    margin = 40
    map_width = round((die[2] - die[0]) * scale)
    map_height = round((die[3] - die[1]) * scale)
    plot_left = margin + map_width + 90
    plot_width = 560
    canvas = Canvas(plot_left + plot_width + 30, margin + map_height + 90, white)

    # tiles of the hottest step
    top = margin + 30
    hottest = max(hot["tiles"].values())

    def map_x(x):
        return margin + (x - die[0]) * scale

    def map_y(y):
        return top + map_height - (y - die[1]) * scale

    for (column, row), milliwatts in hot["tiles"].items():
        left = map_x(die[0] + column * TILE_UM)
        right = min(map_x(die[0] + (column + 1) * TILE_UM), map_x(die[2]))
        upper = max(map_y(die[1] + (row + 1) * TILE_UM), map_y(die[3]))
        lower = map_y(die[1] + row * TILE_UM)
        canvas.box(left, upper, right, lower, colour(milliwatts / hottest))
        canvas.outline(left, upper, right, lower, grey)
        label = f"{milliwatts:.1f}"
        canvas.text((left + right - canvas.text_width(label)) / 2, (upper + lower) / 2 - 7, label, white)
    canvas.outline(map_x(die[0]), map_y(die[3]), map_x(die[2]), map_y(die[1]), black, 2)
    canvas.outline(map_x(array_box[0]), map_y(array_box[3]), map_x(array_box[2]), map_y(array_box[1]), white, 2, dash=6)
    canvas.text(margin, 12, f"step {hot['index']}, {hot['begin'] / 1000:.1f} to {hot['end'] / 1000:.1f} ns: "
                            f"mW per {TILE_UM:.0f} um tile", black)
    canvas.text(margin, top + map_height + 14, "dashed: array region, red: hottest tile", black)

    # block total above, hottest tile below, over time
    first, last = table[0]["begin"], table[-1]["end"]
    gap = 50
    panel = (map_height - gap) / 2

    def plot_x(ps):
        return plot_left + (ps - first) / (last - first) * plot_width

    panels = ((top, "block total mW", total_colour, [step["total"] for step in table]),
              (top + panel + gap, "hottest tile mW", tile_colour, [max(step["tiles"].values()) for step in table]))
    for upper, title, rgb, values in panels:
        tick_step = 20 if max(values) > 40 else 2
        limit = tick_step * math.ceil(max(values) / tick_step)

        def plot_y(milliwatts):
            return upper + panel - milliwatts / limit * panel

        canvas.box(plot_x(hot["begin"]), plot_y(limit), plot_x(hot["end"]), plot_y(0), (235, 235, 235))
        for tick in range(0, limit + 1, tick_step):
            canvas.line(plot_left - 4, plot_y(tick), plot_left + plot_width, plot_y(tick), (215, 215, 215), 1)
            canvas.text(plot_left - 10 - canvas.text_width(str(tick)), plot_y(tick) - 7, str(tick), black)
        canvas.line(plot_left, plot_y(0), plot_left + plot_width, plot_y(0), black, 1)
        canvas.line(plot_left, plot_y(0), plot_left, plot_y(limit), black, 1)
        for number, step in enumerate(table):
            if number:
                canvas.line(plot_x(step["begin"]), plot_y(values[number - 1]), plot_x(step["begin"]), plot_y(values[number]), rgb)
            canvas.line(plot_x(step["begin"]), plot_y(values[number]), plot_x(step["end"]), plot_y(values[number]), rgb)
        canvas.text(plot_left, upper - 22, title, rgb)
    bottom = top + map_height
    for tick in range(0, int(last / 1000) + 1, 2000):
        if tick * 1000 >= first:
            canvas.line(plot_x(tick * 1000), bottom, plot_x(tick * 1000), bottom + 5, black, 1)
            canvas.text(plot_x(tick * 1000) - canvas.text_width(str(tick)) / 2, bottom + 10, str(tick), black)
    canvas.text(plot_left + plot_width - canvas.text_width("ns"), bottom + 30, "ns", black)
    canvas.text(plot_left + 240, top - 22, "grey: chosen step", black)
    write_png(path, canvas.width, canvas.height, canvas.pixels)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step_parser = commands.add_parser("steps", help="step windows and macro access rates from the workload dump")
step_parser.add_argument("--log", required=True, help="log of the dumping run, with its FIGURE lines")
step_parser.add_argument("--vcd", required=True)
step_parser.add_argument("--netlist", required=True)
step_parser.add_argument("--out", required=True)
profile_parser = commands.add_parser("profile", help="tile power of each step and the window of the hot spot")
profile_parser.add_argument("--dir", required=True, help="steps, access rates and the power of each step")
profile_parser.add_argument("--array-box", required=True, nargs=4, type=float)
profile_parser.add_argument("--source", required=True, help="what the activity and parasitics come from")
profile_parser.add_argument("--sram-active-mw", type=float, default=SRAM_ACTIVE_MW, help="an SRAM accessed every cycle")
profile_parser.add_argument("--csv", required=True)
profile_parser.add_argument("--png", required=True)
profile_parser.add_argument("--toml", required=True)
arguments = parser.parse_args()
if arguments.command == "steps":
    steps(arguments)
else:
    profile(arguments)
