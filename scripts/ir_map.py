#!/usr/bin/env python3
# ==========================================================================
# ir_map.py
# Static IR drop map from sign-off's voltage tables
# ==========================================================================

import argparse
import csv
import os
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if not ground else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise ValueError(f"{path}: no voltages")
    return drops


# Blue (no drop) through green and yellow to red (the limit and above)
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y] for v in rgb) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power corner")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    args = parser.parse_args()

    columns = int(args.width / args.pixel) + 1
    rows = int(args.height / args.pixel) + 1
    limit_volts = args.supply * args.limit / 100.0
    worst = [[0.0] * columns for _ in range(rows)]
    seen = [[False] * columns for _ in range(rows)]

    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        drops = read_drops(path, args.supply, ground)
        x, y, drop = max(drops, key=lambda item: item[2])
        print(f"{net}: worst drop {drop * 1000:.1f} mV ({100 * drop / args.supply:.2f}% of {args.supply} V, "
              f"limit {args.limit}%) at ({x:.2f}, {y:.2f}) um, {len(drops)} terminals")
        for x, y, drop in drops:
            column = min(max(int(x / args.pixel), 0), columns - 1)
            row = min(max(rows - 1 - int(y / args.pixel), 0), rows - 1)
            worst[row][column] = max(worst[row][column], drop)
            seen[row][column] = True

    pixels = [[colour(worst[r][c] / limit_volts) if seen[r][c] else (255, 255, 255) for c in range(columns)]
              for r in range(rows)]
    write_png(args.png, columns, rows, pixels)
    print(f"Map of the worse rail's drop at each point, blue 0 to red at {args.limit}%: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
