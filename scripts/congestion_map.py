#!/usr/bin/env python3
"""Global-route demand of the top, from the router's guides.

A guide box on a horizontal layer (M2, M4, M6) that spans several gcells
takes a track on every gcell edge that it crosses, and likewise on the
vertical layers. Each gcell is coloured by the larger of its two demands
over the tracks that the layers give it less the router's layer adjustment.
Rails, straps and pins are not subtracted, so the map shows where the buses
run, and the router's log, not the map, gives the overflow.

Usage: congestion_map.py GUIDE DEF TECH_LEF PARTITION_LEF OUT.png
"""

import re
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# the platform's global-route layer adjustment (0.25 on M2 to M7); the router's log shows
# M6 and M7 derated further, by about a third
ADJUSTMENT = {"M2": 0.25, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.325, "M7": 0.325}


def fail(message):
    print(f"congestion_map: {message}")
    sys.exit(1)


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "PITCH" and layer in ADJUSTMENT:
                pitches[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    missing = [name for name in ADJUSTMENT if name not in pitches]
    if missing:
        fail(f"no pitch for {', '.join(missing)} in {tech_lef}")
    return pitches


def read_partition_size(lef, name="expiry"):
    text = open(lef).read()
    found = re.search(r"MACRO\s+" + name + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"no SIZE for {name} in {lef}")
    return float(found.group(1)), float(found.group(2))


def read_def(def_file, partition_size):
    dbu = None
    die = None
    partitions = []
    in_components = False
    pending = ""
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+expiry\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if found:
                        partitions.append((found.group(1), int(found.group(2)), int(found.group(3))))
                    pending = ""
    if dbu is None or die is None:
        fail(f"no UNITS or DIEAREA in {def_file}")
    if not partitions:
        fail(f"no placed expiry partition in {def_file}")
    width, height = partition_size
    boxes = [(x, y, x + round(width * dbu), y + round(height * dbu)) for _, x, y in partitions]
    return dbu, die, boxes


def read_guides(guide_file):
    boxes = []
    gcell = None
    with open(guide_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            boxes.append((x0, y0, x1, y1, words[4]))
            size = min(x1 - x0, y1 - y0)
            if size > 0 and (gcell is None or size < gcell):
                gcell = size
    if not boxes or gcell is None:
        fail(f"no guide boxes in {guide_file}")
    return gcell, boxes


def colour(ratio):
    # dark blue through green and yellow to red at the derated track count, white beyond
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 120, 200)), (0.6, (40, 170, 80)),
             (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]
    if ratio > 1.0:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        fail("usage: congestion_map.py GUIDE DEF TECH_LEF PARTITION_LEF OUT.png")
    guide_file, def_file, tech_lef, partition_lef, out = sys.argv[1:]
    pitches = read_pitches(tech_lef)
    dbu, die, partitions = read_def(def_file, read_partition_size(partition_lef))
    gcell, boxes = read_guides(guide_file)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    span = gcell / dbu
    capacity_h = sum(span / pitches[name] * (1 - ADJUSTMENT[name]) for name in HORIZONTAL)
    capacity_v = sum(span / pitches[name] * (1 - ADJUSTMENT[name]) for name in VERTICAL)

    demand_h = [[0] * columns for _ in range(rows)]
    demand_v = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, layer in boxes:
        c0, c1 = (x0 - die[0]) // gcell, (x1 - die[0]) // gcell - 1
        r0, r1 = (y0 - die[1]) // gcell, (y1 - die[1]) // gcell - 1
        if layer in HORIZONTAL and c1 > c0:
            for row in range(max(r0, 0), min(r1, rows - 1) + 1):
                for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                    demand_h[row][column] += 1
        elif layer in VERTICAL and r1 > r0:
            for row in range(max(r0, 0), min(r1, rows - 1) + 1):
                for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                    demand_v[row][column] += 1

    pixels = []
    worst_h = worst_v = 0.0
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            ratio_h = demand_h[row][column] / capacity_h
            ratio_v = demand_v[row][column] / capacity_v
            worst_h = max(worst_h, ratio_h)
            worst_v = max(worst_v, ratio_v)
            line.append(colour(max(ratio_h, ratio_v)))
        pixels.append(line)
    # partition outlines in grey
    for x0, y0, x1, y1 in partitions:
        c0, c1 = (x0 - die[0]) // gcell, min((x1 - die[0]) // gcell, columns - 1)
        r0, r1 = (y0 - die[1]) // gcell, min((y1 - die[1]) // gcell, rows - 1)
        for column in range(c0, c1 + 1):
            pixels[rows - 1 - r0][column] = pixels[rows - 1 - r1][column] = (160, 160, 160)
        for row in range(r0, r1 + 1):
            pixels[rows - 1 - row][c0] = pixels[rows - 1 - row][c1] = (160, 160, 160)
    write_png(out, columns, rows, pixels)
    print(f"congestion map: {columns} x {rows} gcells of {span:.2f} um, {len(boxes)} guide boxes, "
          f"{len(partitions)} partitions; most demand over derated tracks: horizontal {worst_h:.2f}, "
          f"vertical {worst_v:.2f}; written to {out}")


if __name__ == "__main__":
    main()
