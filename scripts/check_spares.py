#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"spare_c(\d{2,})_([A-Za-z0-9]+)$")
REGISTER_MASTER = re.compile(r"(SDFH|DFF)")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MAX_FAULTS_SHOWN = 40


class ParseError(Exception):
    pass


def split_tokens(line):
    return TOKEN.findall(line) if '"' in line else line.split()


def read_recipe(path):
    recipe = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ParseError(f"{path}:{number}: expected role, master and tie")
            role, master, tie = fields
            if role in recipe:
                raise ParseError(f"{path}:{number}: role {role} given twice")
            recipe[role] = (master, None if tie == "-" else tie)
    ties = {role for role, (_, tie) in recipe.items() if tie is None}
    if not ties:
        raise ParseError(f"{path}: no tie role")
    for role, (_, tie) in recipe.items():
        if tie is not None and tie not in ties:
            raise ParseError(f"{path}: role {role} names {tie}, which is not a tie role")
    return recipe


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.vias = {}

    def read(self, path):
        macro = pin = layer = via = skip = None
        with open(path) as stream:
            for line in stream:
                fields = line.split("#", 1)[0].split()
                if not fields:
                    continue
                keyword = fields[0]
                if skip is not None:
                    if fields[:2] == ["END", skip]:
                        skip = None
                elif macro is not None:
                    if keyword == "END" and len(fields) > 1 and fields[1] == macro["name"] and pin is None:
                        self.macros[macro["name"]] = macro
                        macro = None
                    elif pin is not None:
                        if keyword == "END" and len(fields) > 1 and fields[1] == pin:
                            pin = None
                        elif keyword in ("DIRECTION", "USE") and len(fields) > 1:
                            macro["pins"][pin][keyword] = fields[1]
                        elif keyword == "RECT" and len(fields) >= 5:
                            # the pin's extent, the union of its shapes on every layer
                            values = fields[3:7] if fields[1] == "MASK" else fields[1:5]
                            x0, y0, x1, y1 = (float(value) for value in values)
                            old = macro["pins"][pin].get("box")
                            if old is not None:
                                x0, y0 = min(x0, old[0]), min(y0, old[1])
                                x1, y1 = max(x1, old[2]), max(y1, old[3])
                            macro["pins"][pin]["box"] = (x0, y0, x1, y1)
                    elif keyword == "PIN" and len(fields) > 1:
                        pin = fields[1]
                        macro["pins"][pin] = {}
                    elif keyword == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                        macro["size"] = (float(fields[1]), float(fields[3]))
                elif layer is not None:
                    if keyword == "END" and len(fields) > 1 and fields[1] == layer:
                        layer = None
                    elif fields[:2] == ["TYPE", "ROUTING"] and layer not in self.layers:
                        self.layers.append(layer)
                elif via is not None:
                    if keyword == "END" and len(fields) > 1 and fields[1] == via:
                        via = None
                    elif keyword == "LAYER" and len(fields) > 1:
                        self.vias[via].add(fields[1])
                elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE") and len(fields) > 1:
                    skip = fields[1]
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = keyword
                elif keyword == "MACRO" and len(fields) > 1:
                    macro = {"name": fields[1], "size": None, "pins": {}}
                elif keyword == "LAYER" and len(fields) > 1:
                    layer = fields[1]
                elif keyword == "VIA" and len(fields) > 1:
                    via = fields[1]
                    self.vias[via] = set()
        if macro is not None:
            raise ParseError(f"{path}: macro {macro['name']} has no END")

    def inputs(self, master):
        return sorted(name for name, pin in self.macros[master]["pins"].items()
                      if pin.get("DIRECTION") == "INPUT" and pin.get("USE") not in ("POWER", "GROUND"))

    def outputs(self, master):
        return sorted(name for name, pin in self.macros[master]["pins"].items()
                      if pin.get("DIRECTION") in ("OUTPUT", "INOUT") and pin.get("USE") not in ("POWER", "GROUND"))

    def signal_pins(self, master):
        return sorted(name for name, pin in self.macros[master]["pins"].items()
                      if pin.get("USE") not in ("POWER", "GROUND"))

    def clock_pins(self, master):
        return {name for name, pin in self.macros[master]["pins"].items() if pin.get("USE") == "CLOCK"}


class Design:
    def __init__(self):
        self.name = None
        self.scale = None
        self.components = {}
        self.vias = {}
        self.pin_nets = defaultdict(list)
        self.nets = {}
        self.ports = {}
        self.wired_nets = 0
        self.sections = set()
        self.ended = False


def expect(tokens, position, value, where):
    if position >= len(tokens) or tokens[position] != value:
        found = tokens[position] if position < len(tokens) else "the end"
        raise ParseError(f"{where}: expected '{value}', found '{found}'")


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{where}: not a component")
    name, master = tokens[1], tokens[2]
    place = None
    status = None
    position = 3
    while position < len(tokens):
        expect(tokens, position, "+", where)
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            expect(tokens, position, "(", where)
            expect(tokens, position + 3, ")", where)
            try:
                place = (int(tokens[position + 1]), int(tokens[position + 2]))
            except ValueError:
                raise ParseError(f"{where}: bad location of {name}") from None
            orientation = tokens[position + 4] if position + 4 < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise ParseError(f"{where}: bad orientation '{orientation}' of {name}")
            place = place + (orientation,)
            status = keyword
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            position += 1
        elif keyword == "HALO":
            position += 5 if position < len(tokens) and tokens[position] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            position += 3
        elif keyword == "PROPERTY":
            while position < len(tokens) and tokens[position] != "+":
                position += 1
        else:
            raise ParseError(f"{where}: unknown component keyword '{keyword}'")
    if position != len(tokens):
        raise ParseError(f"{where}: component {name} is cut short")
    return name, {"master": master, "place": place, "status": status}


def parse_wiring(tokens, position, layers, vias, where):
    layers.add(tokens[position])
    position += 1
    while position < len(tokens) and tokens[position] != "+":
        token = tokens[position]
        if token == "(":
            end = position + 1
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens) or not 3 <= end - position <= 4:
                raise ParseError(f"{where}: bad point in the wiring")
            position = end + 1
        elif token == "NEW":
            layers.add(tokens[position + 1])
            position += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "TAPER":
            position += 1
        elif token == "RECT":
            expect(tokens, position + 1, "(", where)
            expect(tokens, position + 6, ")", where)
            position += 7
        elif token == "VIRTUAL":
            expect(tokens, position + 1, "(", where)
            expect(tokens, position + 4, ")", where)
            position += 5
        else:
            vias.add(token)
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTATIONS:
                position += 1
    return position


def parse_net(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: not a net")
    name = tokens[1]
    pins = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = position + 3
        if end < len(tokens) and tokens[end] == "+":
            expect(tokens, end + 1, "SYNTHESIZED", where)
            end += 2
        expect(tokens, end, ")", where)
        instance, pin = tokens[position + 1], tokens[position + 2]
        if instance == "*":
            raise ParseError(f"{where}: net {name} connects pin {pin} of every instance, which the check does not handle")
        pins.append((instance, pin))
        position = end + 1
    layers = set()
    vias = set()
    wired = False
    while position < len(tokens):
        expect(tokens, position, "+", where)
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wired = True
            position = parse_wiring(tokens, position, layers, vias, where)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL",
                         "NONDEFAULTRULE", "FREQUENCY", "SHIELDNET"):
            position += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while position < len(tokens) and tokens[position] != "+":
                position += 1
        else:
            raise ParseError(f"{where}: unknown net keyword '{keyword}' in net {name}")
    return name, pins, wired, layers, vias


def parse_via(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: not a via")
    layers = set()
    position = 2
    while position < len(tokens):
        if tokens[position] == "LAYERS":
            layers.update(tokens[position + 1:position + 4])
            position += 4
        elif tokens[position] == "RECT":
            layers.add(tokens[position + 1])
            position += 2
        else:
            position += 1
    return tokens[1], layers


def parse_port(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: not a pin")
    direction = None
    for position in range(2, len(tokens) - 2):
        if tokens[position] == "+" and tokens[position + 1] == "DIRECTION":
            direction = tokens[position + 2]
    return tokens[1], direction


def read_def(path, spare_instance, ports=False):
    design = Design()
    sections = ("COMPONENTS", "NETS", "VIAS", "PINS") if ports else ("COMPONENTS", "NETS", "VIAS")
    section = None
    declared = {}
    read = Counter()
    statement = []
    start = 0

    def finish(where):
        if section == "COMPONENTS":
            name, component = parse_component(statement, where)
            if name in design.components:
                raise ParseError(f"{where}: component {name} given twice")
            design.components[name] = component
        elif section == "NETS":
            name, pins, wired, layers, vias = parse_net(statement, where)
            design.wired_nets += wired
            touched = False
            for instance, pin in pins:
                if spare_instance(instance):
                    design.pin_nets[(instance, pin)].append(name)
                    touched = True
            if touched:
                design.nets[name] = {"pins": pins, "wired": wired, "layers": layers, "vias": vias}
            read["NETS"] += 1
        elif section == "VIAS":
            name, layers = parse_via(statement, where)
            design.vias[name] = layers
        elif section == "PINS":
            name, direction = parse_port(statement, where)
            if name in design.ports:
                raise ParseError(f"{where}: pin {name} given twice")
            design.ports[name] = direction

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            where = f"{path}:{number}"
            if section is None:
                fields = stripped.split()
                if fields[0] in sections:
                    if fields[0] in design.sections or len(fields) != 3 or not fields[1].isdigit():
                        raise ParseError(f"{where}: bad {fields[0]} header")
                    section = fields[0]
                    design.sections.add(section)
                    declared[section] = int(fields[1])
                elif fields[0] == "DESIGN" and len(fields) >= 2:
                    design.name = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) >= 4:
                    design.scale = int(fields[3])
                elif fields[:2] == ["END", "DESIGN"]:
                    design.ended = True
                continue
            if stripped == f"END {section}":
                if statement:
                    raise ParseError(f"{where}: statement from line {start} has no ';'")
                counts = {"COMPONENTS": len(design.components), "NETS": read["NETS"], "VIAS": len(design.vias),
                          "PINS": len(design.ports)}
                if counts[section] != declared[section]:
                    raise ParseError(f"{where}: {section} declares {declared[section]}, {counts[section]} read")
                section = None
                continue
            for token in split_tokens(stripped):
                if not statement:
                    if token != "-":
                        raise ParseError(f"{where}: cannot parse '{stripped[:60]}'")
                    start = number
                if token == ";":
                    finish(f"{path}:{start}")
                    statement = []
                else:
                    statement.append(token)
    if section is not None:
        raise ParseError(f"{path}: section {section} has no END")
    for required in ("COMPONENTS", "NETS", "PINS") if ports else ("COMPONENTS", "NETS"):
        if required not in design.sections:
            raise ParseError(f"{path}: no {required} section")
    if design.scale is None or design.name is None or not design.ended:
        raise ParseError(f"{path}: no UNITS, DESIGN or END DESIGN")
    return design


def box(component, library, scale):
    x, y, orientation = component["place"]
    width, height = library.macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


def check(arguments):
    # a list left from an earlier run must not stand for a level that now fails
    if arguments.list and os.path.exists(arguments.list):
        os.remove(arguments.list)
    recipe = read_recipe(arguments.recipe)
    library = Library()
    for path in arguments.lef:
        library.read(path)
    design = read_def(arguments.def_file, lambda name: name.startswith("spare_"), ports=arguments.used)
    level = design.name
    faults = []

    # spares and their clusters
    clusters = defaultdict(dict)
    roles_of = {}
    for name, component in sorted(design.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name.replace("\\", ""))
        if not match or match.group(2) not in recipe:
            faults.append(f"{name} is not named spare_cNN_ROLE with a role of the recipe")
            continue
        number, role = int(match.group(1)), match.group(2)
        master = recipe[role][0]
        if component["master"] != master:
            faults.append(f"{name} is {component['master']}, not {master}")
        if component["place"] is None:
            faults.append(f"{name} is not placed")
        if role in clusters[number]:
            faults.append(f"cluster c{number:02d} holds {role} twice ({clusters[number][role]} and {name})")
            continue
        clusters[number][role] = name
        roles_of[name] = (number, role)
    if not roles_of:
        faults.append("no spare cells")

    for master, _ in recipe.values():
        if master not in library.macros or library.macros[master]["size"] is None:
            raise ParseError(f"master {master} of the recipe is in none of the LEFs")
    for name in roles_of:
        master = design.components[name]["master"]
        if master not in library.macros:
            raise ParseError(f"master {master} of {name} is in none of the LEFs")

    complete = []
    for number in sorted(clusters):
        missing = [role for role in recipe if role not in clusters[number]]
        for role in missing:
            faults.append(f"cluster c{number:02d} lacks {role}")
        if not missing and all(design.components[name]["place"] for name in clusters[number].values()):
            complete.append(number)

    # tie nets
    tie_nets = {}
    for number in sorted(clusters):
        for role, name in clusters[number].items():
            if recipe[role][1] is not None:
                continue
            outputs = library.signal_pins(design.components[name]["master"])
            nets = [net for pin in outputs for net in design.pin_nets.get((name, pin), [])]
            if len(outputs) != 1:
                faults.append(f"{name} has {len(outputs)} signal pins, not one")
            elif not nets:
                faults.append(f"{name} drives no net")
            elif len(nets) > 1:
                faults.append(f"{name} {outputs[0]} is on {len(nets)} nets")
            else:
                tie_nets[(number, role)] = nets[0]

    own_tie_nets = defaultdict(set)
    for (number, _), net in tie_nets.items():
        own_tie_nets[number].add(net)

    # spares wired into the logic, and the clusters they leave. an output alone on its net counts
    # as open, as it does for a free spare. a used spare may keep inputs on its own tie as a
    # constant (release 1.5 takes the AOI22 of c15 as a NAND2 with B1 and B2 at 0)
    used_spares = set()
    if arguments.used:
        for name, (number, role) in roles_of.items():
            if recipe[role][1] is None:
                continue
            for pin in library.signal_pins(design.components[name]["master"]):
                for net in design.pin_nets.get((name, pin), []):
                    if net in own_tie_nets[number]:
                        continue
                    if any(entry != (name, pin) for entry in design.nets[net]["pins"]):
                        used_spares.add(name)
    consumed = sorted({roles_of[name][0] for name in used_spares})
    complete = [number for number in complete if number not in consumed]

    def driven(net):
        unknown = []
        for instance, pin in design.nets[net]["pins"]:
            if instance == "PIN":
                if pin not in design.ports:
                    raise ParseError(f"net {net} holds pin {pin}, which is not in the PINS section")
                if design.ports[pin] in ("INPUT", "INOUT"):
                    return True
                continue
            component = design.components.get(instance)
            if component is None:
                raise ParseError(f"net {net} holds {instance}, which is not a component")
            macro = library.macros.get(component["master"])
            if macro is None:
                unknown.append(f"{instance} ({component['master']})")
                continue
            if pin not in macro["pins"]:
                raise ParseError(f"net {net} holds {instance} {pin}, which {component['master']} does not have")
            if macro["pins"][pin].get("DIRECTION") in ("OUTPUT", "INOUT"):
                return True
        if unknown:
            raise ParseError(f"net {net} has no known driver, and the master of {', '.join(unknown)} "
                             f"is in none of the LEFs")
        return False

    # inputs of the used spares on driven nets
    for name in sorted(used_spares):
        for pin in library.inputs(design.components[name]["master"]):
            nets = design.pin_nets.get((name, pin), [])
            if not nets:
                faults.append(f"used spare {name} input {pin} is on no driven net (on no net)")
            elif len(nets) > 1:
                faults.append(f"{name} input {pin} is on {len(nets)} nets ({', '.join(nets)})")
            for net in nets:
                if not driven(net):
                    faults.append(f"used spare {name} input {pin} is on no driven net ({net} has no driver)")

    # inputs on their own tie net, outputs free
    for name, (number, role) in sorted(roles_of.items()):
        tie = recipe[role][1]
        if tie is None or name in used_spares:
            continue
        master = design.components[name]["master"]
        register = REGISTER_MASTER.match(master)
        clocks = library.clock_pins(master)
        tie_net = tie_nets.get((number, tie))
        for pin in library.inputs(master):
            nets = design.pin_nets.get((name, pin), [])
            if not nets:
                faults.append(f"{name} input {pin} is not tied")
                continue
            if len(nets) > 1:
                faults.append(f"{name} input {pin} is on {len(nets)} nets ({', '.join(nets)})")
            for net in nets:
                if net == tie_net:
                    continue
                if tie_net is None:
                    faults.append(f"{name} input {pin} is on net {net}, and c{number:02d} has no net from its {tie}")
                else:
                    faults.append(f"{name} input {pin} is on net {net}, not its tie net {tie_net}")
                if register and net not in own_tie_nets[number]:
                    kind = "clock tree" if pin in clocks else "scan chain"
                    faults.append(f"{name} is in a {kind} ({pin} on net {net})")
        for pin in library.outputs(master):
            for net in design.pin_nets.get((name, pin), []):
                others = [entry for entry in design.nets[net]["pins"] if entry != (name, pin)]
                if not others:
                    continue
                if register:
                    faults.append(f"{name} is in a scan chain ({pin} drives net {net})")
                else:
                    faults.append(f"{name} output {pin} drives net {net}")

    for (number, role), net in sorted(tie_nets.items()):
        for instance, pin in design.nets[net]["pins"]:
            owner = roles_of.get(instance)
            if owner is not None and owner[0] == number:
                if owner[1] == role or pin in library.inputs(design.components[instance]["master"]):
                    continue
            kind = "used spare " if instance in used_spares else ""
            faults.append(f"tie net {net} of c{number:02d} carries {kind}{instance} {pin}")

    # wiring of the tie nets
    wiring = []
    if arguments.wires:
        routing = library.layers
        if not routing:
            raise ParseError("no routing layers in the LEFs; --wires needs the technology LEF")
        if arguments.tie_top_layer not in routing:
            raise ParseError(f"--tie-top-layer {arguments.tie_top_layer} is not a routing layer of the LEFs")
        if design.wired_nets == 0:
            faults.append("the DEF holds no wiring, so it is not routed")
        limit = routing.index(arguments.tie_top_layer)
        for (number, role), net in sorted(tie_nets.items()):
            entry = design.nets[net]
            if not entry["wired"]:
                faults.append(f"tie net {net} has no wiring")
                continue
            layers = set(entry["layers"])
            for via in entry["vias"]:
                if via in design.vias:
                    layers |= design.vias[via]
                elif via in library.vias:
                    layers |= library.vias[via]
                else:
                    raise ParseError(f"via {via} of net {net} is defined in neither the DEF nor the LEFs")
            used = [layer for layer in routing if layer in layers]
            unknown = sorted(layer for layer in entry["layers"] if layer not in routing)
            if unknown:
                raise ParseError(f"net {net} is routed on {', '.join(unknown)}, no routing layer of the LEFs")
            wiring.append((net, used))
            for layer in used:
                if routing.index(layer) > limit:
                    faults.append(f"tie net {net} is routed on {layer}, above {arguments.tie_top_layer}")

    # reach of the registers, each taken at its centre
    centres = {}
    for number in complete:
        boxes = [box(design.components[name], library, design.scale) for name in clusters[number].values()]
        centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    registers = 0
    worst = None
    far = []
    for name, component in design.components.items():
        if name.startswith("spare_") or not REGISTER_MASTER.match(component["master"]):
            continue
        registers += 1
        if component["master"] not in library.macros:
            raise ParseError(f"master {component['master']} of register {name} is in none of the LEFs")
        if component["place"] is None:
            faults.append(f"register {name} is not placed")
            continue
        if not centres:
            continue
        x0, y0, x1, y1 = box(component, library, design.scale)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, name, number)
        if distance > arguments.reach:
            far.append((distance, name, number))
    if registers == 0:
        faults.append("no registers, so the reach cannot be measured")
    elif not centres:
        faults.append("no complete cluster, so the reach cannot be measured")
    # a changed level is counted instead, as its consumed clusters leave registers beyond the reach
    for distance, name, number in sorted(far, reverse=True):
        if not arguments.used:
            faults.append(f"register {name} is out of reach, {distance:.2f} um from c{number:02d} "
                          f"(reach {arguments.reach:g} um)")

    # the band over the list pins of each unmirrored block instance (the top's south row), whose
    # global route is tight: no spare may lie in it (Specification, section "Spare cells")
    bands = []
    if arguments.list_band:
        pattern, depth = arguments.list_band[0], float(arguments.list_band[1])
        for name, component in sorted(design.components.items()):
            macro = library.macros.get(component["master"])
            if macro is None or component["place"] is None or component["place"][2] != "N":
                continue
            boxes = [pin["box"] for pin_name, pin in macro["pins"].items()
                     if fnmatch.fnmatchcase(pin_name, pattern) and "box" in pin]
            if not boxes:
                continue
            x, y, _ = component["place"]
            x0 = x / design.scale + min(b[0] for b in boxes) - depth
            x1 = x / design.scale + max(b[2] for b in boxes) + depth
            edge = y / design.scale + macro["size"][1]
            bands.append((name, (x0, edge, x1, edge + depth)))
        if not bands:
            faults.append(f"no unmirrored block instance has pins matching {pattern}, so the list band "
                          f"cannot be measured")
        for name in sorted(roles_of):
            sx0, sy0, sx1, sy1 = box(design.components[name], library, design.scale)
            for instance, (bx0, by0, bx1, by1) in bands:
                if sx0 < bx1 and bx0 < sx1 and sy0 < by1 and by0 < sy1:
                    faults.append(f"{name} lies in the list band over {instance}, "
                                  f"{min(sy1, by1) - max(sy0, by0):.3f} um deep")

    # spare list
    if arguments.list and not faults:
        digits = len(str(design.scale)) - 1
        with open(arguments.list, "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["instance", "cell", "cluster", "x", "y"])
            for name, (number, role) in sorted(roles_of.items(), key=lambda item: item[1]):
                component = design.components[name]
                if component["place"] is None or name in used_spares:
                    continue
                x, y, _ = component["place"]
                writer.writerow([name, component["master"], f"c{number:02d}",
                                 f"{x / design.scale:.{digits}f}", f"{y / design.scale:.{digits}f}"])

    # report
    for fault in faults[:MAX_FAULTS_SHOWN]:
        print(f"FAULT {fault}")
    if len(faults) > MAX_FAULTS_SHOWN:
        print(f"and {len(faults) - MAX_FAULTS_SHOWN} more faults")
    counts = Counter(design.components[name]["master"] for name in roles_of)
    print(f"spares {level}: {len(roles_of)} cells in {len(clusters)} clusters, {len(complete)} complete")
    if arguments.used:
        names = " ".join(f"c{number:02d}" for number in consumed)
        print(f"spares {level}: used {len(used_spares)} cells{' of clusters ' + names if names else ''} "
              f"({len(consumed)} clusters consumed), {len(complete)} complete")
    for master in sorted(counts):
        print(f"spares {level}: {master} {counts[master]}")
    for net, used in wiring:
        print(f"spares {level}: tie net {net} on {' '.join(used) or 'no layer'}")
    if arguments.wires:
        layers = sorted({layer for _, used in wiring for layer in used}, key=library.layers.index)
        print(f"spares {level}: {len(wiring)} tie nets routed on {' '.join(layers) or 'no layer'} "
              f"(at most {arguments.tie_top_layer})")
    if arguments.list_band:
        print(f"spares {level}: list band of {arguments.list_band[1]} um over the {arguments.list_band[0]} "
              f"pins of {len(bands)} block instances: {' '.join(name for name, _ in bands) or 'none'}")
    if worst is not None and arguments.used:
        print(f"spares {level}: {registers} registers, {len(far)} beyond {arguments.reach:g} um of a complete "
              f"cluster, worst {worst[1]} at {worst[0]:.2f} um from c{worst[2]:02d}")
    elif worst is not None:
        print(f"spares {level}: {registers} registers, worst {worst[1]} at {worst[0]:.2f} um "
              f"from c{worst[2]:02d} (reach {arguments.reach:g} um)")
    else:
        print(f"spares {level}: {registers} registers, reach not measured")
    verdict = "FAIL" if faults else "PASS"
    print(f"spares {level}: {verdict}, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a placed or routed level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--recipe", required=True, help="roles of a cluster: role, master, tie")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, register to cluster centre")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--wires", action="store_true", help="check the tie nets' wiring of a routed DEF")
    parser.add_argument("--tie-top-layer", default="M3")
    parser.add_argument("--list-band", nargs=2, metavar=("PATTERN", "DEPTH"),
                        help="pins of the unmirrored block instances and the depth in um of the band "
                             "above them that no spare may enter")
    parser.add_argument("--list", metavar="FILE", help="write the spares as CSV, where the level passes")
    parser.add_argument("--used", action="store_true",
                        help="a level after a metal-only change: spares on other nets than their ties are "
                             "used, and registers beyond the reach are counted, not refused")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAULT cannot check: {error}")
        print("spares: FAIL, the check did not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
