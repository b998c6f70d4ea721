#!/usr/bin/env python3
"""Picture of the worst static drop per square micron from IR voltage files.

usage: ir_map.py PNG SUPPLY_VOLTS FOLDER [FOLDER ...]

Each folder holds VDD.voltage.csv and VSS.voltage.csv. The picture shows one
panel a folder and rail, in that order, the die's south edge at the bottom.
Black is no drop, red is 3% of the supply, white is 4.5% and more.
"""
import csv
import struct
import sys
import zlib

SCALE = 2
GAP = 6


def drops(path, nominal):
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (int(float(row["X location"])), int(float(row["Y location"])))
            drop = abs(nominal - float(row["Voltage"]))
            cells[key] = max(cells.get(key, 0.0), drop)
    if not cells:
        raise SystemExit(f"{path}: no voltages")
    return cells


def colour(fraction):
    if fraction <= 0.0:
        return (0, 0, 0)
    if fraction < 1.0:
        return (int(255 * fraction), int(40 * fraction), 0)
    extra = min(1.0, (fraction - 1.0) * 2)
    return (255, int(40 + 215 * extra), int(255 * extra))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    png, supply, folders = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    limit = 0.03 * supply
    panels = []
    for folder in folders:
        for rail, nominal in (("VDD", supply), ("VSS", 0.0)):
            panels.append(drops(f"{folder}/{rail}.voltage.csv", nominal))
    width = max(x for panel in panels for x, _ in panel) + 1
    height = max(y for panel in panels for _, y in panel) + 1
    image_width = len(panels) * (width * SCALE + GAP)
    rows = []
    for line in range(height * SCALE):
        y = height - 1 - line // SCALE
        row = bytearray([0])
        for panel in panels:
            for column in range(width * SCALE):
                row += bytes(colour(panel.get((column // SCALE, y), 0.0) / limit))
            row += bytes([255, 255, 255]) * GAP
        rows.append(bytes(row))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image_width, height * SCALE, 8, 2, 0, 0, 0)
    with open(png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
