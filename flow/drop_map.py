#!/usr/bin/env python3
"""Static drop map of one rail from a voltage file of the drop analysis.

Usage: drop_map.py VOLTAGE_CSV PNG SUPPLY_VOLTS [FULL_SCALE_PERCENT]

The file lists the supply voltage at every cell pin (Instance, Terminal,
Layer, X location, Y location, Voltage). Each square shows the largest drop in
its square micron, from white at no drop through yellow to red at the full
scale (10% unless given) and black beyond it.
"""
import csv
import sys

import numpy

from unit_picture import write_png

SCALE = 1  # pixels per micron
ZOOM = 3  # each pixel drawn as a square of this size


def color(fraction):
    if fraction > 1.0:
        return (0, 0, 0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main():
    path, png_path, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
    full_scale = float(sys.argv[4]) if len(sys.argv) > 4 else 10.0
    points = []
    with open(path) as voltage_file:
        for row in csv.DictReader(voltage_file):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: no points in {path}")
    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    worst = numpy.full((int(height * SCALE) + 2, int(width * SCALE) + 2), -1.0)
    for x, y, drop in points:
        row = worst.shape[0] - 1 - int(y * SCALE)
        column = int(x * SCALE)
        worst[row, column] = max(worst[row, column], drop)
    nominal = supply if supply > 0 else 0.7
    image = numpy.full(worst.shape + (3,), 235, dtype=numpy.uint8)
    for (row, column), drop in numpy.ndenumerate(worst):
        if drop >= 0:
            image[row, column] = color(drop / nominal * 100 / full_scale)
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    write_png(png_path, image)
    largest = max(points, key=lambda point: point[2])
    print(f"worst drop {largest[2] * 1000:.1f} mV ({largest[2] / nominal * 100:.2f}%) at "
          f"({largest[0]:.1f}, {largest[1]:.1f})")


if __name__ == "__main__":
    main()
