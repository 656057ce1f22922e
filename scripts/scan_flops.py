#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECIPE = Path(__file__).resolve().parent.parent / "flow" / "spares" / "cluster.txt"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^(spare_c[0-9]{2,})_([a-z0-9]+)$")


def flop_roles(path):
    masters = {}
    ties = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"scan_flops: unreadable line in {path}: {line}")
        role, master, tie = fields
        masters[role] = master
        ties[role] = tie
    roles = {role: ties[role] for role, master in masters.items() if master.startswith("SDF")}
    if not roles or any(tie not in masters for tie in roles.values()):
        sys.exit(f"scan_flops: {path} gives no scan flop with a tie cell of its own")
    return roles


def statements(path):
    master = name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if master is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                master, name = match.groups()
                text = [line[match.end():]]
            else:
                text.append(line)
            if line.rstrip().endswith(";"):
                yield master, name, dict(PIN.findall("".join(text)))
                master = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--spares", action="store_true", help="count the spare flops instead")
    args = parser.parse_args()
    roles = flop_roles(RECIPE)

    # A flop is a spare only when it has a spare flop's name and every pin but QN is on the net of
    # its own cluster's tie cell; a flop with such a name and a pin elsewhere is counted for the
    # chains, as the floorplan checks hold it to one.
    flops = []
    tie_nets = {}
    for master, name, pins in statements(args.netlist):
        if master.startswith("SDFH"):
            flops.append((name, pins))
        if name.startswith("spare_c") and len(pins) == 1:
            tie_nets[name] = next(iter(pins.values()))
    spares = 0
    for name, pins in flops:
        match = SPARE.match(name)
        if match and match.group(2) in roles:
            net = tie_nets.get(f"{match.group(1)}_{roles[match.group(2)]}")
            inputs = [value for pin, value in pins.items() if pin != "QN"]
            if net and inputs and all(value == net for value in inputs):
                spares += 1
    print(spares if args.spares else len(flops) - spares)


if __name__ == "__main__":
    main()
