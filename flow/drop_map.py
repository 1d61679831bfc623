#!/usr/bin/env python3
"""Static IR drop map of bpu from the sign-off command's voltage tables.

Usage: drop_map.py VDD.voltage.csv VSS.voltage.csv OUT.png [SUPPLY_V]

Each table lists a voltage for every supply pin (instance, terminal, layer,
x, y in um, volts). The drop is SUPPLY_V - V on VDD and V on VSS. The map
bins the pins into 1 um squares over the die and colours each square by the
worst drop in it, on a fixed scale from 0 (dark blue) to 2% of the supply
(red), the specification's limit; squares over the limit are white and
squares without a pin black. VDD is on the left, VSS on the right. The PNG
is written with the standard library alone. The script prints the worst
drop of each net and where it is.
"""
import csv
import struct
import sys
import zlib

SCALE = 3        # pixels per um
GAP = 12         # pixels between the two maps
LIMIT = 0.02     # the specification's drop limit, a share of the supply


def read_drops(path, supply, ground):
    drops = {}
    worst = (-1.0, None)
    width = height = 0.0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in reader.fieldnames:
                sys.exit(f"drop_map.py: {path} has no column '{field}'")
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x), int(y))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
            if drop > worst[0]:
                worst = (drop, f"{row['Instance']} ({x:.2f}, {y:.2f})")
            width = max(width, x)
            height = max(height, y)
            rows += 1
    if rows == 0:
        sys.exit(f"drop_map.py: {path} has no rows")
    return drops, worst, width, height, rows


def colour(drop, limit):
    if drop is None:
        return (0, 0, 0)
    share = drop / limit
    if share > 1.0:
        return (255, 255, 255)
    # dark blue -> cyan -> yellow -> red
    stops = [(0.0, (20, 20, 120)), (0.33, (0, 200, 220)), (0.66, (240, 230, 0)), (1.0, (230, 0, 0))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for r, g, b in row:
            raw += bytes((r, g, b))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    supply = float(sys.argv[4]) if len(sys.argv) == 5 else 0.7
    limit = LIMIT * supply
    maps = []
    die_w = die_h = 0.0
    for path, ground in ((sys.argv[1], False), (sys.argv[2], True)):
        drops, worst, width, height, rows = read_drops(path, supply, ground)
        maps.append(drops)
        die_w = max(die_w, width)
        die_h = max(die_h, height)
        net = "VSS" if ground else "VDD"
        print(f"{net}: {rows} pins, worst drop {worst[0] * 1000:.2f} mV "
              f"({worst[0] / supply * 100:.2f}% of {supply} V) at {worst[1]}")
    cols = int(die_w) + 1
    lines = int(die_h) + 1
    width = 2 * cols * SCALE + GAP
    height = lines * SCALE
    pixels = [[(60, 60, 60)] * width for _ in range(height)]
    for index, drops in enumerate(maps):
        left = index * (cols * SCALE + GAP)
        for gy in range(lines):
            for gx in range(cols):
                rgb = colour(drops.get((gx, gy)), limit)
                for dy in range(SCALE):
                    row = pixels[height - 1 - (gy * SCALE + dy)]
                    for dx in range(SCALE):
                        row[left + gx * SCALE + dx] = rgb
    write_png(sys.argv[3], pixels, width, height)
    print(f"map: {sys.argv[3]}, {width} x {height} pixels, scale 0 to {limit * 1000:.1f} mV")


if __name__ == "__main__":
    main()
