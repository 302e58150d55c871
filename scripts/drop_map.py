#!/usr/bin/env python3
"""Drop map of one rail as a PNG picture."""

import argparse
import re
import csv
import struct
import sys
import zlib


def color(share):
    """Map 0..1 to blue, green, yellow and red."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def die_size(path):
    """Width and height of the die in um, from the DEF's units and die area."""
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                lx, ly, ux, uy = (int(value) for value in match.groups())
                return (ux - lx) / units, (uy - ly) / units
    sys.exit(f"drop_map: no units and die area in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file of the rail: instance, terminal, layer, x, y, voltage")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail's ideal voltage, 0 for ground")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage, for percent")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose die area the map covers")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    args = parser.parse_args()
    args.width, args.height = die_size(args.def_file)

    # Read the worst drop in each pixel
    columns = int(args.width * args.scale) + 1
    lines = int(args.height * args.scale) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(args.supply - float(row["Voltage"]))
            except (KeyError, ValueError) as error:
                sys.exit(f"drop_map: cannot read line {count + 2}: {error}")
            # Paint a small square, so that a macro's lone supply pin shows
            for column in range(int(x * args.scale) - 1, int(x * args.scale) + 2):
                for line in range(int((args.height - y) * args.scale) - 1, int((args.height - y) * args.scale) + 2):
                    if 0 <= column < columns and 0 <= line < lines:
                        if worst[line][column] is None or drop > worst[line][column]:
                            worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit("drop_map: no pins in the voltage file")
    top = max(value for row in worst for value in row if value is not None)
    print(f"drop_map: {count} pins, worst drop {1e3 * top:.2f} mV ({100 * top / args.nominal:.2f}%)")

    # Paint each pixel, unread ones in dark grey
    rows = []
    for row in worst:
        pixels = []
        for value in row:
            pixels.extend((35, 35, 35) if value is None else color(value / top if top > 0 else 0.0))
        rows.append(pixels)
    write_png(args.png, columns, lines, rows)
    print(f"drop_map: wrote {args.png}, {columns} x {lines} pixels, red is {1e3 * top:.2f} mV")


if __name__ == "__main__":
    main()
