#!/usr/bin/env python3
"""usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG ARRAY_LLX ARRAY_LLY ARRAY_URX ARRAY_URY [GROUND]
"""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
PIXELS_PER_BIN = 4


def colour(fraction):
    # blue for no drop through green and yellow to red at the worst node
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    table, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    box = [float(value) for value in sys.argv[4:8]]
    ground = len(sys.argv) > 8 and sys.argv[8] == "ground"
    drops = {}
    worst = (-1.0, None)
    worst_array = (-1.0, None)
    with open(table) as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x // BIN_UM), int(y // BIN_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, (row["Instance"], x, y))
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and drop > worst_array[0]:
                worst_array = (drop, (row["Instance"], x, y))
    if not drops:
        sys.exit(f"no node in {table}")
    width = max(key[0] for key in drops) + 1
    height = max(key[1] for key in drops) + 1
    scale = worst[0] if worst[0] > 0 else 1.0
    rows = []
    for row in range(height - 1, -1, -1):
        line = [colour(drops[(column, row)] / scale) if (column, row) in drops else (0, 0, 0)
                for column in range(width) for _ in range(PIXELS_PER_BIN)]
        rows += [line] * PIXELS_PER_BIN
    write_png(out, width * PIXELS_PER_BIN, height * PIXELS_PER_BIN, rows)
    name, x, y = worst[1]
    inside = box[0] <= x <= box[2] and box[1] <= y <= box[3]
    print(f"worst drop {1000 * worst[0]:.2f} mV ({100 * worst[0] / supply:.2f}%) at {name} ({x:.1f}, {y:.1f}) um, "
          f"{'inside' if inside else 'outside'} the array region")
    if worst_array[1]:
        name, x, y = worst_array[1]
        print(f"worst drop over the array {1000 * worst_array[0]:.2f} mV ({100 * worst_array[0] / supply:.2f}%) "
              f"at {name} ({x:.1f}, {y:.1f}) um")
    else:
        sys.exit("no node inside the array region")
    print(f"wrote {out}: {width} x {height} bins of {BIN_UM} um, red at the worst node")


if __name__ == "__main__":
    main()
