#!/usr/bin/env python3
"""Map of the static drop of a sign-off run, from its ir/VDD.voltage.csv and
ir/VSS.voltage.csv: the die in square bins, each bin coloured by the worst
drop of the cell supply pins in it, VDD on the left and VSS on the right, on
one scale from no drop (dark blue) to the largest drop of either rail (red).
Prints the worst bins of each rail. Writes a PNG with the standard library
alone. Fails when a file, a column or a pin is missing, or a line does not
parse."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def read_rail(path, rail, supply):
    if not path.is_file():
        sys.exit("drop map: missing %s" % path)
    pins = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit("drop map: %s has columns %s, not %s" % (path, reader.fieldnames, COLUMNS))
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit("drop map: %s line %d does not parse" % (path, number))
            drop = supply - volts if rail == "VDD" else volts
            pins.append((x, y, drop, row["Instance"]))
    if not pins:
        sys.exit("drop map: no pin in %s" % path)
    return pins


def colour(fraction):
    """dark blue through cyan, green and yellow to red"""
    stops = ((0.0, (20, 20, 90)), (0.25, (0, 140, 220)), (0.5, (40, 190, 80)), (0.75, (240, 220, 40)),
             (1.0, (220, 30, 30)))
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off folder (build/signoff/NAME)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--worst", type=int, default=5, help="worst bins printed for each rail")
    arguments = parser.parse_args()

    folder = Path(arguments.run) / "ir"
    rails = {rail: read_rail(folder / ("%s.voltage.csv" % rail), rail, arguments.supply) for rail in ("VDD", "VSS")}
    width_um = max(x for pins in rails.values() for x, y, drop, name in pins)
    height_um = max(y for pins in rails.values() for x, y, drop, name in pins)
    columns = int(width_um / arguments.bin) + 1
    rows = int(height_um / arguments.bin) + 1
    largest = max(drop for pins in rails.values() for x, y, drop, name in pins)
    if largest <= 0:
        sys.exit("drop map: no drop on either rail")

    gap = 4
    bins = {}
    for rail, pins in rails.items():
        grid = {}
        for x, y, drop, name in pins:
            key = (int(x / arguments.bin), int(y / arguments.bin))
            if key not in grid or drop > grid[key][0]:
                grid[key] = (drop, name)
        bins[rail] = grid
        worst = sorted(grid.items(), key=lambda item: -item[1][0])[:arguments.worst]
        print("%s: %d pins, worst %.2f mV (%.3f %% of %.2f V)" % (
            rail, len(pins), 1000 * worst[0][1][0], 100 * worst[0][1][0] / arguments.supply, arguments.supply))
        for (column, row), (drop, name) in worst:
            print("  %7.2f mV  bin x %6.1f-%6.1f y %6.1f-%6.1f um  %s" % (
                1000 * drop, column * arguments.bin, (column + 1) * arguments.bin, row * arguments.bin,
                (row + 1) * arguments.bin, name))

    scale = arguments.scale
    width = (2 * columns + gap) * scale
    height = rows * scale
    background = (255, 255, 255)
    pixels = [[background] * width for _ in range(height)]
    for offset, rail in ((0, "VDD"), (columns + gap, "VSS")):
        for (column, row), (drop, name) in bins[rail].items():
            shade = colour(drop / largest)
            for dy in range(scale):
                line = pixels[height - 1 - (row * scale + dy)]
                for dx in range(scale):
                    line[(offset + column) * scale + dx] = shade
    write_png(arguments.png, width, height, pixels)
    print("picture: %s, %d x %d bins of %.1f um a rail, scale 0 to %.2f mV" % (
        arguments.png, columns, rows, arguments.bin, 1000 * largest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
