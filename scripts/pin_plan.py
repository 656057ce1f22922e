#!/usr/bin/env python3
"""Pin plan of a block from its DEF, as reStructuredText.

Usage: pin_plan.py DEF OUT.rst --edges north,east,south,west [--rebuilt-by TEXT]
"""

import argparse
import csv
import io
import os
import re
import sys
import textwrap

EDGES = ("north", "east", "south", "west")

# DEF orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PlanError(Exception):
    pass


def statements(lines):
    """Yields the ';'-terminated statements of a DEF section as token lists."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise PlanError(f"unterminated statement: {' '.join(tokens[:6])}")


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise PlanError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2]), at + 4


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise PlanError(f"unexpected statement in PINS: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "net": "", "direction": "", "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise PlanError(f"pin {pin['name']}: unexpected '{tokens[at]}'")
        keyword = tokens[at + 1]
        at += 2
        if keyword == "NET":
            pin["net"] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif keyword == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif keyword == "PORT":
            port = {"shapes": [], "location": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x0, y0, at = point(tokens, at)
            x1, y1, at = point(tokens, at)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise PlanError(f"pin {pin['name']}: location before any shape")
            x, y, at = point(tokens, at)
            orientation = tokens[at]
            at += 1
            if orientation not in ORIENTATIONS:
                raise PlanError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["location"] = (x, y, orientation)
        else:
            raise PlanError(f"pin {pin['name']}: '+ {keyword}' is not read by this script")
    if not pin["ports"]:
        raise PlanError(f"pin {pin['name']} has no shape")
    return pin


def read_def(path):
    design = None
    units = None
    die = None
    pins = []
    declared = None
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    pins = [parse_pin(tokens) for tokens in statements(body)]
                    section = "done"
                    continue
                body.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS" and section is None:
                declared = int(words[1])
                section = "PINS"
            elif words[0] == "DESIGN" and design is None:
                design = words[1]
    if design is None or units is None or die is None:
        raise PlanError(f"{path} has no DESIGN, UNITS or DIEAREA")
    if section != "done":
        raise PlanError(f"{path} has no complete PINS section")
    if len(pins) != declared:
        raise PlanError(f"{path} declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


def shapes(pin, port):
    if port["location"] is None:
        raise PlanError(f"a port of pin {pin['name']} has no location")
    x, y, orientation = port["location"]
    turn = ORIENTATIONS[orientation]
    for layer, x0, y0, x1, y1 in port["shapes"]:
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        yield layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


def edges_touched(die, box):
    x0, y0, x1, y1 = box
    touched = set()
    if y1 >= die[3]:
        touched.add("north")
    if x1 >= die[2]:
        touched.add("east")
    if y0 <= die[1]:
        touched.add("south")
    if x0 <= die[0]:
        touched.add("west")
    return touched


def signal_row(pin, die, units):
    boxes = [shape for port in pin["ports"] for shape in shapes(pin, port)]
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[3] for box in boxes)
    y1 = max(box[4] for box in boxes)
    touched = edges_touched(die, (x0, y0, x1, y1))
    if len(touched) != 1:
        where = ", ".join(sorted(touched)) or "no edge"
        raise PlanError(f"pin {pin['name']} touches {where} of the die")
    return {
        "pin": pin["name"],
        "direction": pin["direction"].lower(),
        "layer": " ".join(sorted({box[0] for box in boxes})),
        "edge": touched.pop(),
        "x": (x0 + x1) / 2 / units,
        "y": (y0 + y1) / 2 / units,
    }


def along(row):
    # north and south edges run west to east, east and west edges north to south
    if row["edge"] in ("north", "south"):
        return row["x"]
    return -row["y"]


def stripes(boxes, units):
    """Describes the longest shapes of a power pin by their centres across their run."""
    def run(box):
        return max(box[3] - box[1], box[4] - box[2])

    longest = max(boxes, key=run)
    axis = "y" if longest[3] - longest[1] >= longest[4] - longest[2] else "x"
    group = [box for box in boxes
             if run(box) == run(longest) and (box[3] - box[1] >= box[4] - box[2]) == (axis == "y")]
    centres = sorted({(box[2] + box[4]) if axis == "y" else (box[1] + box[3]) for box in group})
    centres = [centre / 2 / units for centre in centres]
    text = f"{len(centres)} {'horizontal' if axis == 'y' else 'vertical'}, {axis} {centres[0]:.3f}"
    if len(centres) > 1:
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        text += f" to {centres[-1]:.3f}"
        if len(steps) == 1:
            text += f", pitch {steps.pop():.3f}"
    return text


def power_row(pin, die, units):
    boxes = [shape for port in pin["ports"] for shape in shapes(pin, port)]
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[3] for box in boxes)
    y1 = max(box[4] for box in boxes)
    return {
        "pin": pin["name"],
        "use": pin["use"].lower(),
        "layer": " ".join(sorted({box[0] for box in boxes})),
        "shapes": len(boxes),
        "stripes": stripes(boxes, units),
        "edges": ", ".join(edge for edge in EDGES if edge in edges_touched(die, (x0, y0, x1, y1))) or "none",
    }


def table(header, rows, indent="   "):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    for row in rows:
        writer.writerow(row)
    lines = [".. csv-table::", f"{indent}:header: " + ", ".join(f'"{name}"' for name in header), ""]
    lines += [indent + line for line in buffer.getvalue().splitlines()]
    return "\n".join(lines) + "\n"


def wrap(paragraph):
    # inline literals stay on one line
    held = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), paragraph)
    lines = textwrap.wrap(held, width=78, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines]


def source_name(path):
    path = os.path.abspath(path)
    root = os.getcwd()
    if os.path.commonpath([path, root]) == root:
        return os.path.relpath(path, root)
    return os.path.basename(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--edges", default=",".join(EDGES),
                        help="order of the edges in the plan, all four")
    parser.add_argument("--rebuilt-by", default="", help="command that rebuilds the file")
    arguments = parser.parse_args()

    order = arguments.edges.split(",")
    if sorted(order) != sorted(EDGES):
        parser.error(f"--edges must name each of {', '.join(EDGES)} once")

    try:
        design, units, die, pins = read_def(arguments.def_file)
        signals = [signal_row(pin, die, units) for pin in pins
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
        powers = [power_row(pin, die, units) for pin in pins
                  if pin["special"] or pin["use"] in ("POWER", "GROUND")]
    except (PlanError, OSError, ValueError, IndexError) as error:
        print(f"pin plan: {arguments.def_file}: {error}", file=sys.stderr)
        return 1
    if not signals:
        print(f"pin plan: {arguments.def_file} has no signal pins", file=sys.stderr)
        return 1

    signals.sort(key=lambda row: (order.index(row["edge"]), along(row), row["pin"]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = f"Pins of {design}"
    rebuilt = f" ``{arguments.rebuilt_by}`` rebuilds it." if arguments.rebuilt_by else ""
    text = [
        title,
        "=" * len(title),
        "",
    ]
    text += wrap(f"This file is generated by ``scripts/pin_plan.py`` from the final DEF of "
                 f"``{design}`` (``{source_name(arguments.def_file)}``) and is not edited "
                 f"by hand.{rebuilt}")
    text.append("")
    text += wrap(f"The die is {width:.3f} um by {height:.3f} um and has {len(signals)} signal "
                 f"pins and {len(powers)} power pins. Locations are the centres of the pin "
                 f"shapes in um, from the lower left corner of the die in the master "
                 f"orientation. Pins are listed by edge ({', '.join(order)}), west to east "
                 f"along the north and south edges and north to south along the east and "
                 f"west edges.")
    text += ["", "Edges", "-----", ""]

    summary = []
    for edge in order:
        rows = [row for row in signals if row["edge"] == edge]
        if not rows:
            continue
        positions = sorted(along(row) for row in rows)
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        first, last = rows[0], rows[-1]
        span = "x" if edge in ("north", "south") else "y"
        summary.append([
            edge,
            len(rows),
            " ".join(sorted({row["layer"] for row in rows})),
            f"{first[span]:.3f} to {last[span]:.3f}",
            f"{min(gaps):.3f}" if gaps else "",
        ])
    text.append(table(["edge", "pins", "layers", "span (um)", "least spacing (um)"], summary))
    text += ["Signal pins", "-----------", ""]
    text.append(table(
        ["order", "pin", "direction", "layer", "edge", "x (um)", "y (um)"],
        [[index, row["pin"], row["direction"], row["layer"], row["edge"],
          f"{row['x']:.3f}", f"{row['y']:.3f}"] for index, row in enumerate(signals, 1)]))
    text += ["Power pins", "----------", ""]
    if powers:
        text += wrap("The power pins are special nets of the DEF. Stripes are their longest "
                     "shapes, with the centres across their run in um.") + [""]
        text.append(table(
            ["pin", "use", "layer", "shapes", "stripes", "edges reached"],
            [[row["pin"], row["use"], row["layer"], row["shapes"], row["stripes"], row["edges"]]
             for row in powers]))
    else:
        text.append("The DEF has no power pins.\n")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text))
    print(f"pin plan: {design}, {len(signals)} signal pins, {len(powers)} power pins, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
