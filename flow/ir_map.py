#!/usr/bin/env python3
"""Worst static drop of a supply net from the solver's voltage file, and a PNG map of it."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY = 0.7


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"ir_map: {path} holds no voltages")
    names = [row["Instance"] for row in rows]
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    volts = np.array([float(row["Voltage"]) for row in rows])
    return names, x, y, volts


def read_sources(path):
    points = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            x, y = line.split(",")[:2]
            points.append((float(x), float(y)))
    return points


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = np.array([[0, 0, 160], [0, 170, 230], [40, 190, 60], [250, 220, 0], [220, 20, 20]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_file")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--die", nargs=2, type=float, default=[240.138, 161.730], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--sources", help="the solver's source file, drawn as black points")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    parser.add_argument("--limit", type=float, default=3.0, help="drop in percent at the top of the colour scale")
    args = parser.parse_args()

    names, x, y, volts = read_voltages(args.voltage_file)
    drop = SUPPLY - volts if args.net == "VDD" else volts
    worst = int(np.argmax(drop))
    print(f"ir_map: {args.net} worst drop {drop[worst] * 1e3:.1f} mV ({100 * drop[worst] / SUPPLY:.2f}%) "
          f"at {names[worst]} ({x[worst]:.2f}, {y[worst]:.2f}); mean {drop.mean() * 1e3:.1f} mV over {len(drop)} pins")
    if not args.png:
        return 0

    # Each 2 um square shows the worst pin in it, and squares without a pin stay grey
    columns = int(args.die[0] / 2) + 1
    rows = int(args.die[1] / 2) + 1
    worst_map = np.full((rows, columns), -1.0)
    column = np.clip((x / 2).astype(int), 0, columns - 1)
    row = np.clip(((args.die[1] - y) / 2).astype(int), 0, rows - 1)
    np.maximum.at(worst_map, (row, column), drop)
    worst_map = np.repeat(np.repeat(worst_map, 2 * args.scale, axis=0), 2 * args.scale, axis=1)
    width = worst_map.shape[1]
    image = colour(worst_map / (args.limit / 100 * SUPPLY))
    image[worst_map < 0] = (200, 200, 200)
    if args.sources:
        for source_x, source_y in read_sources(args.sources):
            c, r = int(source_x * args.scale), int((args.die[1] - source_y) * args.scale)
            image[max(r - 2, 0):r + 3, max(c - 2, 0):c + 3] = (0, 0, 0)

    # Colour bar along the bottom, 0 to the limit from left to right
    bar = np.repeat(colour(np.linspace(0, 1, width))[None, :, :], 12, axis=0)
    write_png(args.png, np.concatenate([image, np.full((4, width, 3), 255, np.uint8), bar]))
    print(f"ir_map: {args.png}, colour scale 0 to {args.limit:.1f}% ({args.limit / 100 * SUPPLY * 1e3:.1f} mV)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
