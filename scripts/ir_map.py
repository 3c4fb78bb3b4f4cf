#!/usr/bin/env python3
"""Picture of a static drop analysis from its voltage file."""

import argparse
import csv
import struct
import sys
import zlib


def read_nodes(path, supply, ground):
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            nodes.append((float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        sys.exit(f"ir_map: {path} has no nodes")
    return nodes


def colour(share):
    """Blue through green and yellow to red for 0 to 1."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each pixel.")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--ground", action="store_true", help="the file is of a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--cell-um", type=float, default=8.0, help="square of the die that one cell of the map covers")
    parser.add_argument("--zoom", type=int, default=1, help="pixels for each cell of the map")
    arguments = parser.parse_args()

    nodes = read_nodes(arguments.voltages, arguments.supply, arguments.ground)
    x_low = min(node[0] for node in nodes)
    x_high = max(node[0] for node in nodes)
    y_low = min(node[1] for node in nodes)
    y_high = max(node[1] for node in nodes)
    width = max(1, round((x_high - x_low) / arguments.cell_um))
    height = max(1, round((y_high - y_low) / arguments.cell_um))

    # Keep the worst drop that falls in each cell of the map
    worst = [None] * (width * height)
    for x, y, drop in nodes:
        column = min(width - 1, int((x - x_low) / arguments.cell_um))
        row = min(height - 1, int((y_high - y) / arguments.cell_um))
        index = row * width + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    scale = arguments.scale_mv / 1000.0
    cells = [(255, 255, 255) if drop is None else colour(drop / scale) for drop in worst]
    zoom = arguments.zoom
    pixels = [cells[(row // zoom) * width + column // zoom]
              for row in range(height * zoom) for column in range(width * zoom)]
    write_png(arguments.png, width * zoom, height * zoom, pixels)
    peak = max(node[2] for node in nodes)
    print(f"ir_map: {len(nodes)} nodes, worst drop {peak * 1000:.2f} mV, red at {arguments.scale_mv} mV, "
          f"{width * zoom} x {height * zoom} pixels")


if __name__ == "__main__":
    main()
