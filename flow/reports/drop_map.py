#!/usr/bin/env python3
import argparse
import csv
import pathlib
import struct
import sys
import zlib


def read_drops(path, net, supply, box):
    west, south, east, north = box
    drops = []
    with path.open(newline="") as file:
        for row in csv.DictReader(file):
            x = float(row["X location"])
            y = float(row["Y location"])
            if not (west <= x < east and south <= y < north):
                continue
            volts = float(row["Voltage"])
            drops.append((x, y, (supply - volts) if net == "VDD" else volts))
    return drops


def colour(fraction):
    # blue through green and yellow to red at the limit, magenta above it
    if fraction > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 40, 160)), (0.4, (0, 170, 90)), (0.7, (235, 220, 0)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, type=pathlib.Path)
    parser.add_argument("--box", required=True, help="west,south,east,north in um")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--png", required=True, type=pathlib.Path)
    parser.add_argument("--table", required=True, type=pathlib.Path)
    args = parser.parse_args()

    box = [float(value) for value in args.box.split(",")]
    west, south, east, north = box
    columns = int((east - west) / args.bin + 0.5)
    rows = int((north - south) / args.bin + 0.5)
    limit_mv = args.supply * args.limit_pct * 10.0
    pixels = []
    lines = [f"worst drop in {args.bin:g} um bins of ({west:g}, {south:g}) to ({east:g}, {north:g}) um, "
             f"limit {args.limit_pct:g}% = {limit_mv:.1f} mV"]
    for net in ("VDD", "VSS"):
        path = args.ir_dir / f"{net}.voltage.csv"
        try:
            drops = read_drops(path, net, args.supply, box)
        except (OSError, KeyError, ValueError) as error:
            print(f"drop map: {path} unreadable: {error}", file=sys.stderr)
            return 1
        if not drops:
            print(f"drop map: {path} has no node in the box", file=sys.stderr)
            return 1
        worst = {}
        for x, y, drop in drops:
            key = (int((x - west) / args.bin), int((y - south) / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        peak = max(drops, key=lambda item: item[2])
        over = sum(1 for value in worst.values() if value * 1000 > limit_mv)
        lines.append(f"{net}: worst {peak[2] * 1000:.2f} mV ({peak[2] / args.supply * 100:.3f}%) at "
                     f"({peak[0]:.1f}, {peak[1]:.1f}), {over} of {len(worst)} bins over the limit")
        for row in range(rows - 1, -1, -1):
            line = []
            for column in range(columns):
                if (column, row) in worst:
                    line.append(colour(worst[column, row] * 1000 / limit_mv))
                else:
                    line.append((255, 255, 255))
            scaled = [rgb for rgb in line for _ in range(args.scale)]
            pixels.extend([scaled] * args.scale)
        pixels.append([(0, 0, 0)] * (columns * args.scale))
    write_png(args.png, columns * args.scale, len(pixels), pixels)
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
