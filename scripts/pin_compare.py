#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            x, y = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            orient = place.group(3) if place else "N"
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = oriented(orient, int(x0), int(y0), int(x1), int(y1))
                shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "shapes": sorted(shapes),
            "side": side(shapes[0], die),
        }
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: PINS counts {section.group(1)}, {len(pins)} read")
    return pins, die, scale


def oriented(orient, x0, y0, x1, y1):
    # a pin shape is given about its placement point; N and FN keep y, S and FS turn it over
    if orient in ("N",):
        return (x0, y0, x1, y1)
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    if orient == "E":
        return (-y1, x0, -y0, x1)
    if orient == "W":
        return (y0, -x1, y1, -x0)
    if orient == "FE":
        return (y0, x0, y1, x1)
    return (-y1, -x1, -y0, -x0)


def side(shape, die):
    _, x0, y0, x1, y1 = shape
    gaps = {
        "west": x0 - die[0],
        "east": die[2] - x1,
        "south": y0 - die[1],
        "north": die[3] - y1,
    }
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="DEF of the released level")
    parser.add_argument("derived", help="DEF of the level that must keep its pins")
    parser.add_argument("--level", default="level")
    args = parser.parse_args()

    try:
        released, released_die, scale = read_pins(args.released)
        derived, derived_die, derived_scale = read_pins(args.derived)
    except (OSError, ValueError) as error:
        print(f"pins {args.level}: FAIL, {error}")
        return 1

    faults = []
    if scale != derived_scale:
        faults.append(f"units differ ({scale} and {derived_scale})")
    if released_die != derived_die:
        faults.append(f"die differs ({released_die} and {derived_die})")
    for name in sorted(set(released) - set(derived)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(derived) - set(released)):
        faults.append(f"pin {name} is added")
    for name in sorted(set(released) & set(derived)):
        old, new = released[name], derived[name]
        if old["direction"] != new["direction"]:
            faults.append(f"pin {name} is {new['direction']}, not {old['direction']}")
        if old["side"] != new["side"]:
            faults.append(f"pin {name} is on the {new['side']} edge, not the {old['side']}")
        if [shape[0] for shape in old["shapes"]] != [shape[0] for shape in new["shapes"]]:
            faults.append(f"pin {name} is on {new['shapes'][0][0]}, not {old['shapes'][0][0]}")
        elif old["shapes"] != new["shapes"]:
            shift = new["shapes"][0][1] - old["shapes"][0][1], new["shapes"][0][2] - old["shapes"][0][2]
            faults.append(f"pin {name} moved by ({shift[0] / scale:.3f}, {shift[1] / scale:.3f}) um")

    for fault in faults[:40]:
        print(f"pins {args.level}: {fault}")
    if len(faults) > 40:
        print(f"pins {args.level}: and {len(faults) - 40} more")
    shapes = sum(len(pin["shapes"]) for pin in derived.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"pins {args.level}: {verdict}, {len(derived)} pins with {shapes} shapes against {len(released)}, "
          f"{len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
