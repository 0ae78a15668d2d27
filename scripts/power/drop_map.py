#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Static drop map picture from a voltage report
# ============================================================================
"""Draw the worst drop in each square of the die as a PNG.

Reads a NET.voltage.csv as the sign-off drop analysis writes it (instance,
terminal, layer, x, y, voltage), and paints each square of the die by the
largest drop of the pins in it: dark blue for none, through green and
yellow, to red at the full scale. A strip under the map shows the scale in
tenths. Squares without a pin are grey, and the partitions' own pins are
left out, since each stands for a whole partition at its centre.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

COLOURS = [(0.0, (20, 30, 110)), (0.25, (30, 110, 200)), (0.5, (40, 180, 90)),
           (0.75, (240, 210, 40)), (1.0, (210, 30, 30))]
EMPTY = (200, 200, 200)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, required=True, help="full scale in mV")
    parser.add_argument("--square", type=float, default=2.0, help="um a pixel")
    options = parser.parse_args()

    columns = int(options.die[0] / options.square) + 1
    rows = int(options.die[1] / options.square) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with options.voltages.open() as stream:
        for number, record in enumerate(csv.reader(stream), 1):
            if number == 1:
                continue
            if len(record) != 6:
                sys.exit(f"{options.voltages}:{number}: unparsed line")
            if record[0].startswith("u_part"):
                continue
            volts = float(record[5])
            drop = 1000 * (volts if options.ground else options.supply - volts)
            column = int(float(record[3]) / options.square)
            row = rows - 1 - int(float(record[4]) / options.square)
            if 0 <= column < columns and 0 <= row < rows:
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
                count += 1
    if count == 0:
        sys.exit(f"{options.voltages}: no pins")

    pixels = [[EMPTY if drop is None else colour(drop / options.scale) for drop in row]
              for row in worst]
    pixels.append([(255, 255, 255)] * columns)
    for _ in range(8):
        pixels.append([colour(column / (columns - 1)) for column in range(columns)])
    for _ in range(3):
        pixels.append([(0, 0, 0) if column % max(1, (columns - 1) // 10) == 0 else (255, 255, 255)
                       for column in range(columns)])
    write_png(options.png, pixels)
    largest = max(drop for row in worst for drop in row if drop is not None)
    print(f"{options.png}: {count} pins, worst {largest:.2f} mV, full scale {options.scale:g} mV")


if __name__ == "__main__":
    main()
