#!/usr/bin/env python3
# ==============================================================================
# drop_map.py : static IR drop map from a voltage file
# ==============================================================================
"""Reads the voltage file of a static drop analysis (CSV with the columns
Instance, Terminal, Layer, X location, Y location and Voltage), takes the
worst drop of each 2 um bin, and writes a PNG with north up: white at no
drop, yellow at the limit, red at twice the limit and over, grey where no
pin is. Prints the worst drop in percent by 50 x 25 um tile.

usage: drop_map.py VOLTAGE_CSV PNG SUPPLY_V LIMIT_PERCENT WIDTH_UM HEIGHT_UM
"""
import csv
import sys

import numpy as np

from congestion_map import write_png

BIN_UM = 2.0
SCALE = 3


def read_drop(path, supply, width, height):
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    drop = np.full((rows, columns), -1.0)
    parsed = 0
    with open(path) as source:
        for row in csv.DictReader(source):
            x = float(row["X location"])
            y = float(row["Y location"])
            percent = 100.0 * (supply - float(row["Voltage"])) / supply
            cell = (min(int(y / BIN_UM), rows - 1), min(int(x / BIN_UM), columns - 1))
            drop[cell] = max(drop[cell], percent)
            parsed += 1
    if parsed == 0:
        sys.exit(f"drop_map: no voltage in {path}")
    return drop


def shade(drop, limit):
    level = np.clip(drop / (2.0 * limit), 0.0, 1.0)
    red = 255 * np.ones_like(level)
    green = np.where(level < 0.5, 255.0, 255 * 2 * (1 - level))
    blue = np.where(level < 0.5, 255 * (1 - 2 * level), 0.0)
    image = np.stack([red, green, blue], -1)
    image[drop < 0] = 160
    return np.kron(image, np.ones((SCALE, SCALE, 1)))


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    voltages, picture = sys.argv[1], sys.argv[2]
    supply, limit, width, height = (float(value) for value in sys.argv[3:7])
    drop = read_drop(voltages, supply, width, height)
    write_png(picture, shade(drop, limit)[::-1])
    print(f"worst drop {drop.max():.2f}% (limit {limit}%); by 50 x 25 um tile, west to east, north row first")
    for y0 in range(int(height // 25) * 25, -1, -25):
        row = [drop[int(y0 / BIN_UM):int((y0 + 25) / BIN_UM), int(x0 / BIN_UM):int((x0 + 50) / BIN_UM)].max()
               for x0 in range(0, int(width), 50)]
        print(f"  y {y0:3d}-{y0 + 25:3d} " + " ".join(f"{value:6.1f}" for value in row))


if __name__ == "__main__":
    main()
