#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py : global-route overflow map from a congestion report
# ==============================================================================
"""Reads the congestion report that global_route writes with
-congestion_report_file, sums the overflow of each gcell into 2 um bins and
writes a PNG: vertical overflow above, horizontal below, north up, darker
red for more overflow. Prints the totals by 50 x 25 um tile.

usage: congestion_map.py REPORT PNG WIDTH_UM HEIGHT_UM
"""
import re
import struct
import sys
import zlib

import numpy as np

BIN_UM = 2.0
SCALE = 3


def read_report(path, width, height):
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    maps = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    kind = None
    overflow = None
    parsed = 0
    for line in open(path):
        if line.startswith("violation type"):
            kind = "H" if "Horizontal" in line else "V"
            continue
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if kind is None or overflow is None:
                sys.exit(f"congestion_map: box without type or overflow in {path}")
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            maps[kind][int(y / BIN_UM), int(x / BIN_UM)] += overflow
            parsed += 1
    if parsed == 0:
        sys.exit(f"congestion_map: no overflow box found in {path}")
    return maps


def shade(values):
    top = np.percentile(values[values > 0], 95) if (values > 0).any() else 1.0
    level = np.clip(values / max(top, 1.0), 0.0, 1.0)
    white = 255 * np.ones_like(level)
    image = np.stack([white, 255 * (1 - level), 255 * (1 - level)], -1)
    return np.kron(image, np.ones((SCALE, SCALE, 1)))


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    report, picture = sys.argv[1], sys.argv[2]
    width, height = float(sys.argv[3]), float(sys.argv[4])
    maps = read_report(report, width, height)
    gap = np.zeros((2 * SCALE, maps["V"].shape[1] * SCALE, 3))
    north_up = lambda image: image[::-1]
    write_png(picture, np.concatenate([north_up(shade(maps["V"])), gap, north_up(shade(maps["H"]))], 0))
    for kind in ("V", "H"):
        print(f"{kind} overflow total {int(maps[kind].sum())}; by 50 x 25 um tile, west to east, north row first")
        for y0 in range(int(height // 25) * 25, -1, -25):
            row = [int(maps[kind][int(y0 / BIN_UM):int((y0 + 25) / BIN_UM), int(x0 / BIN_UM):int((x0 + 50) / BIN_UM)].sum())
                   for x0 in range(0, int(width), 50)]
            print(f"  y {y0:3d}-{y0 + 25:3d} " + " ".join(f"{value:6d}" for value in row))


if __name__ == "__main__":
    main()
