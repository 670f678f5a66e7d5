#!/usr/bin/env python3
"""Placement picture of marb with each unit in its own color.

Usage: unit_picture.py DEF PNG [LEF ...]
"""
import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per micron

# Units by instance name prefix, first match wins
UNITS = [
    ("spare cells", r"^spare_", (0, 0, 0)),
    ("register files", r"u_rob_\w+\.u_sram_\w+\.u_macro$", (60, 60, 60)),
    ("hub", r"(g_queue|u_arbiter|u_rdist)", (220, 40, 40)),
    ("south edge", r"u_dn\.", (40, 90, 230)),
    ("configuration", r"u_cfg\.", (150, 60, 200)),
    ("dsp0", r"u_(port|rob)_dsp0\.", (250, 150, 30)),
    ("dsp1", r"u_(port|rob)_dsp1\.", (150, 90, 40)),
    ("cam0", r"u_(port|rob)_cam0\.", (40, 170, 80)),
    ("cam1", r"u_(port|rob)_cam1\.", (20, 200, 200)),
    ("cam2", r"u_(port|rob)_cam2\.", (230, 220, 30)),
    ("cam3", r"u_(port|rob)_cam3\.", (240, 90, 170)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)
OUTSIDE = (235, 235, 235)


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units_per_micron = 1000.0
    die = []
    instances = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units_per_micron, int(y) / units_per_micron) for x, y in points]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.strip().startswith("-"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    instances.append((name.replace("\\", ""), master, int(x) / units_per_micron,
                                      int(y) / units_per_micron, orient))
    return die, instances


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes = master_sizes(sys.argv[3:])
    die, instances = read_def(def_path)
    if len(die) == 2:
        die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    image = numpy.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), OUTSIDE, dtype=numpy.uint8)

    # The outline, filled row by row from its vertical edges
    edges = [(die[i], die[(i + 1) % len(die)]) for i in range(len(die))]
    for row in range(image.shape[0]):
        y = (image.shape[0] - 1 - row + 0.5) / SCALE
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) <= y < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            image[row, int(left * SCALE):int(right * SCALE)] = BACKGROUND

    patterns = [(re.compile(pattern), color) for _, pattern, color in UNITS]
    missing = set()
    counts = {label: 0 for label, _, _ in UNITS}
    for name, master, x, y, orient in instances:
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        color = OTHER
        for (pattern, unit_color), (label, _, _) in zip(patterns, UNITS):
            if pattern.match(name):
                color = unit_color
                counts[label] += 1
                break
        left = int(x * SCALE)
        right = max(left + 1, int((x + size_x) * SCALE))
        top = image.shape[0] - int((y + size_y) * SCALE)
        bottom = max(top + 1, image.shape[0] - int(y * SCALE))
        image[top:bottom, left:right] = color
    if missing:
        sys.exit("unit_picture: no size for masters " + " ".join(sorted(missing)))
    write_png(png_path, image)
    for label, _, color in UNITS:
        print(f"{label:16s} rgb{color} {counts[label]} instances")


if __name__ == "__main__":
    main()
