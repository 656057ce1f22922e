import argparse
import glob
import os
import re
import sys

import klayout.db as db

# which of the die's drc windows hold wiring that a change made or removed, and which of them
# the deck's draws checked. The deck cuts the die into a grid of windows and runs on a draw of
# them, each written as windowN.gds with the shapes that cross it; a window is placed by the
# centre of its layers that lie within it, since rails and straps run across the die.
parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the layout before the change")
parser.add_argument("final", help="DEF of the layout after it")
parser.add_argument("nets", nargs="+", help="files listing the nets of the change, one a line")
parser.add_argument("--draw", action="append", default=[], metavar="FOLDER",
                    help="a drc folder of a sign-off run, holding its windowN.gds")
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
arguments = parser.parse_args()


def net_entries(path, names):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    entries = {}
    for entry in text[text.index("\n", start + 1) + 1:end].split("\n    - "):
        fields = entry.split()
        name = fields[0] if fields[0] != "-" else fields[1]
        if name in names:
            elements = re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]
            entries[name] = {" ".join(element.replace(";", "").split()) for element in elements}
    return text, entries


def die_of(text):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return [int(value) / units for value in match.groups()], units


names = set()
for path in arguments.nets:
    names |= {line.strip() for line in open(path) if line.strip()}
start_text, start_nets = net_entries(arguments.start, names)
final_text, final_nets = net_entries(arguments.final, names)
(x0, y0, x1, y1), units = die_of(final_text)
pitch_x = (x1 - x0) / arguments.columns
pitch_y = (y1 - y0) / arguments.rows

# windows that hold a changed element, each element taken at its points
changed = {}
for name in sorted(names):
    before = start_nets.get(name, set())
    after = final_nets.get(name, set())
    for element in (before - after) | (after - before):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", element)
        first = points[0]
        xs = [int(first[0])]
        ys = [int(first[1])]
        if len(points) > 1 and "RECT" not in element:
            xs.append(int(points[1][0]) if points[1][0] != "*" else xs[0])
            ys.append(int(points[1][1]) if points[1][1] != "*" else ys[0])
        columns = range(int((min(xs) / units - x0) // pitch_x), int((max(xs) / units - x0) // pitch_x) + 1)
        rows = range(int((min(ys) / units - y0) // pitch_y), int((max(ys) / units - y0) // pitch_y) + 1)
        for column in columns:
            for row in rows:
                changed.setdefault((column, row), set()).add(name)

# windows of each draw
drawn = {}
for folder in arguments.draw:
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"drc windows: no window GDS in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        for index in layout.layer_indexes():
            extent = layout.top_cell().bbox_per_layer(index).to_dtype(layout.dbu)
            if not extent.empty() and extent.width() < 2 * pitch_x and extent.height() < 2 * pitch_y:
                box += layout.top_cell().bbox_per_layer(index)
        if box.empty():
            sys.exit(f"drc windows: {path} holds no shapes within a window to place it by")
        centre = box.to_dtype(layout.dbu).center()
        key = (int((centre.x - x0) // pitch_x), int((centre.y - y0) // pitch_y))
        drawn.setdefault(key, []).append(folder)

print(f"drc windows: {arguments.columns} x {arguments.rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, "
      f"{len(drawn)} drawn in {len(arguments.draw)} draws")
unchecked = 0
for key in sorted(changed):
    column, row = key
    where = f"({x0 + column * pitch_x:.1f}, {y0 + row * pitch_y:.1f}) um"
    draws = drawn.get(key, [])
    status = "checked by " + ", ".join(os.path.basename(os.path.dirname(os.path.normpath(folder))) or folder
                                        for folder in draws) if draws else "unchecked"
    if not draws:
        unchecked += 1
    print(f"drc windows: column {column} row {row} at {where}, {len(changed[key])} nets: {status}")
print(f"drc windows: {len(changed)} windows hold changed wiring, {len(changed) - unchecked} checked, {unchecked} unchecked")
