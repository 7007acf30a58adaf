#!/usr/bin/env python3
"""Hand-off views held against the routed layout they were written from."""

import argparse
import datetime
import hashlib
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "julgoldite_ilc"
MODES = ["func", "shift", "capture"]
CORNERS = ["ss", "ff"]
VIEWS = ([f"{DESIGN}.odb", f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_scan_chains.tsv", f"{DESIGN}.lef"]
         + [f"{DESIGN}_{corner}.lib" for corner in CORNERS] + [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
         + [f"{DESIGN}_{mode}.sdc" for mode in MODES] + ["occ_results.rst", "occ_results.tsv"])
COPIES = {f"{DESIGN}.odb": "final.odb", f"{DESIGN}.gds": "final.gds", f"{DESIGN}.v": "final.v"}
CLOCKS = ["fclk", "mclk", "rclk", "tclk"]
# Capture leaves scan_en free, since its fall is timed there, and holds the OCC mux selects instead.
CASES = {"func": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"},
         "capture": {"test_mode": "1"}}
PIN_CASES = {"func": {}, "shift": {},
             "capture": {f"{occ}.u_mux.{pin}": "0" for occ in ("u_fclk_occ", "u_mclk_occ")
                         for pin in ("u_cell/A1", "u_invert/A")}}
OBSTRUCTED = [f"M{number}" for number in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHAINS = 16
OCC_OFFSETS = 64
OCC_CONTROLLERS = ["u_fclk_occ", "u_mclk_occ"]

# An input and an output of each domain, control and data alike.
PORTS = ["fab0_awvalid", "fab1_wdata[77]", "ch2_rdata[17]", "ch0_cmd_ready", "ring_in_valid",
         "fab0_awready", "fab1_rdata[3]", "ch1_cmd_addr[4]", "ch3_wvalid", "ring_out_valid"]

# The Liberty gives two decimals, and its clock-to-output tables are read between load points by linear
# interpolation, which stays within about 1 ps of the timer. A real mismatch (the ports' driving cell left in, the
# clock uncertainty or the derate counted twice, the other corner's library) moves an arc by 8 ps or more.
TOLERANCE = 2.0

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}
LAYOUT_VARIABLE = "LAYOUT"
TIMEOUT = 1800
DIGESTS = {}


class Unparsed(Exception):
    pass


def sha256(name):
    if name not in DIGESTS:
        digest = hashlib.sha256()
        with open(name, "rb") as source:
            for block in iter(lambda: source.read(1 << 22), b""):
                digest.update(block)
        DIGESTS[name] = digest.hexdigest()
    return DIGESTS[name]


def layout_command(given):
    if given:
        return given
    with open(os.path.join(ROOT, "tools", "tools.mk")) as tools:
        for line in tools:
            match = re.match(rf"{LAYOUT_VARIABLE}\s*=\s*(.*)", line)
            if match:
                return match.group(1).strip()
    return None


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_box(box, origin, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def_pin(statement):
    """name, direction, use and {layer: [box]} in database units, from one statement of the PINS section."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"pin statement '{statement[:60]}'")
    name = tokens[1]
    direction = use = None
    ports = [[]]
    placement = [None]
    position = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise Unparsed(f"point in pin {name}")
        return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4

    while position < len(tokens):
        if tokens[position] != "+":
            raise Unparsed(f"'{tokens[position]}' in pin {name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("NET", "USE", "DIRECTION"):
            if keyword == "DIRECTION":
                direction = tokens[position]
            elif keyword == "USE":
                use = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1] or placement[-1]:
                ports.append([])
                placement.append(None)
        elif keyword == "LAYER":
            layer = tokens[position]
            position += 1
            if tokens[position] == "MASK":
                position += 2
            low, position = point(position)
            high, position = point(position)
            ports[-1].append((layer, low + high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, position = point(position)
            orientation = tokens[position]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"orientation {orientation} of pin {name}")
            placement[-1] = (origin, orientation)
            position += 1
        else:
            raise Unparsed(f"keyword {keyword} in pin {name}")
    shapes = {}
    for port, place in zip(ports, placement):
        if port and place is None:
            raise Unparsed(f"pin {name} has a port without a placement")
        for layer, box in port:
            shapes.setdefault(layer, []).append(placed_box(box, *place))
    return name, direction, use, shapes


SPECIAL_WIRE = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(.*?)\s*;?\s*$")


def special_boxes(width, rest, net):
    """Boxes of one wire of the SPECIALNETS section, or none for a via."""
    rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", "", rest)
    points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(\d+))?\s*\)", rest)
    leftover = re.sub(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(\d+))?\s*\)", "", rest).split()
    if width == 0 or len(points) < 2:
        if len(points) == 1 and len(leftover) == 1:
            return []
        raise Unparsed(f"wire '{rest}' of {net}")
    if len(leftover) > 1:
        raise Unparsed(f"wire '{rest}' of {net}")
    boxes = []
    previous = None
    for x, y, extension in points:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        extension = int(extension) if extension else 0
        if previous is not None:
            (x1, y1, e1), (x2, y2) = previous, (x, y)
            half = width // 2
            if y1 == y2:
                low, high = sorted([(x1, e1), (x2, extension)])
                boxes.append((low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            elif x1 == x2:
                low, high = sorted([(y1, e1), (y2, extension)])
                boxes.append((x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                raise Unparsed(f"diagonal wire of {net}")
        previous = (x, y, extension)
    return boxes


def read_def(name):
    """Die, units, pins and the special wires on M8 and M9 of the routed DEF."""
    layout = {"units": None, "die": None, "pins": {}, "straps": {}, "declared_pins": None}
    section = None
    statement = []
    net = None
    with open(name) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unparsed("DIEAREA is not a rectangle")
                    layout["die"] = tuple(numbers)
                elif line.startswith("PINS "):
                    layout["declared_pins"] = int(line.split()[1])
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if section == "pins":
                if line.startswith("END PINS"):
                    section = None
                    continue
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    pin = parse_def_pin(" ".join(statement).rstrip(";"))
                    layout["pins"][pin[0]] = pin[1:]
                    statement = []
            elif section == "special":
                if line.startswith("END SPECIALNETS"):
                    section = "end"
                    break
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                wire = SPECIAL_WIRE.match(line)
                if wire and wire.group(1) in ("M8", "M9"):
                    for box in special_boxes(int(wire.group(2)), wire.group(3), net):
                        layout["straps"].setdefault(net, {}).setdefault(wire.group(1), []).append(box)
                elif re.search(r"\bM[89]\b", line) and not wire:
                    raise Unparsed(f"special wiring line '{line.strip()[:60]}'")
    if layout["units"] is None or layout["die"] is None or layout["declared_pins"] is None or section != "end":
        raise Unparsed(f"{name}: units, die area, PINS or SPECIALNETS missing")
    return layout


# LEF

def read_lef(name):
    """Macro name, size, pins ({name: (direction, use, {layer: [box]})}) and obstructions, in microns."""
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": {}, "units": None}
    context = []
    pin = None
    layer = None
    with open(name) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            top = context[-1] if context else None
            if top is None and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if top is None and line == "UNITS":
                context.append("units")
            elif top == "units" and words[:2] == ["DATABASE", "MICRONS"]:
                lef["units"] = int(words[2])
            elif top == "units" and line == "END UNITS":
                context.pop()
            elif top is None and words[0] == "MACRO":
                lef["macro"] = words[1]
                context.append("macro")
            elif top is None and line == "END LIBRARY":
                context.append("done")
            elif top == "macro" and words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            elif top == "macro" and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif top == "macro" and words[0] == "PIN":
                pin = words[1]
                lef["pins"][pin] = [None, None, {}]
                context.append("pin")
            elif top == "pin" and words[0] in ("DIRECTION", "USE"):
                lef["pins"][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
            elif top == "pin" and words[0] == "SHAPE":
                continue
            elif top == "pin" and line == "PORT":
                context.append("port")
                layer = None
            elif top == "pin" and words == ["END", pin]:
                context.pop()
            elif top in ("port", "obstruction") and words[0] == "LAYER":
                layer = words[1]
            elif top in ("port", "obstruction") and words[0] == "RECT" and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                shapes = lef["pins"][pin][2] if top == "port" else lef["obstructions"]
                shapes.setdefault(layer, []).append(box)
            elif top in ("port", "obstruction") and line == "END":
                context.pop()
            elif top == "macro" and line == "OBS":
                context.append("obstruction")
                layer = None
            elif top == "macro" and words == ["END", lef["macro"]]:
                context.pop()
            else:
                raise Unparsed(f"{name}:{number}: '{line[:60]}'")
    if context != ["done"]:
        raise Unparsed(f"{name}: ends inside {context[-1] if context else 'the header'}")
    return lef


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def read_liberty(name):
    """The library as nested groups: {'kind', 'args', 'attributes', 'complex', 'groups'}."""
    with open(name) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unparsed(f"{name}: '{text[position:position + 40].strip()}'")
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments(at):
        if tokens[at] != "(":
            raise Unparsed(f"{name}: '(' expected near '{tokens[at]}'")
        found = []
        at += 1
        while tokens[at] != ")":
            found.append(value(tokens[at]))
            at += 1
            if tokens[at] == ",":
                at += 1
        return found, at + 1

    def group(at, kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "complex": [], "groups": []}
        while tokens[at] != "}":
            key = tokens[at]
            if tokens[at + 1] == ":":
                node["attributes"][key] = value(tokens[at + 2])
                at += 3
                if tokens[at] == ";":
                    at += 1
            elif tokens[at + 1] == "(":
                args, at = arguments(at + 1)
                if tokens[at] == "{":
                    child, at = group(at + 1, key, args)
                    node["groups"].append(child)
                elif tokens[at] == ";":
                    node["complex"].append((key, args))
                    at += 1
                else:
                    raise Unparsed(f"{name}: ';' or '{{' expected after {key}")
            else:
                raise Unparsed(f"{name}: statement at '{key} {tokens[at + 1]}'")
        return node, at + 1

    try:
        args, at = arguments(1)
        if tokens[0] != "library" or tokens[at] != "{":
            raise Unparsed(f"{name}: no library group")
        library, at = group(at + 1, "library", args)
    except IndexError:
        raise Unparsed(f"{name}: ends inside a group") from None
    if at != len(tokens):
        raise Unparsed(f"{name}: text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    for child in cell["groups"]:
        if child["kind"] == "pin":
            pins[child["args"][0]] = child
        elif child["kind"] == "bus":
            pins.update(liberty_pins(child))
    return pins


def table_value(table, templates, point):
    """A lookup table read at the given values of its variables, by linear interpolation on each axis."""
    if table["args"] == ["scalar"]:
        return float(table["complex"][0][1][0])
    template = templates[table["args"][0]]
    variables = [template["attributes"][key] for key in ("variable_1", "variable_2") if key in template["attributes"]]
    indices = dict(template["complex"])
    indices.update(dict(table["complex"]))
    axes = [[float(number) for number in indices[f"index_{axis + 1}"][0].split(",")] for axis in range(len(variables))]
    rows = [[float(number) for number in row.split(",")] for row in indices["values"]]
    if len(variables) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]

    def along(axis, values, at):
        for low in range(len(axis) - 1):
            if at <= axis[low + 1] or low == len(axis) - 2:
                share = (at - axis[low]) / (axis[low + 1] - axis[low])
                return values[low] + share * (values[low + 1] - values[low])
        return values[0]

    if len(variables) == 1:
        return along(axes[0], rows[0], point[variables[0]])
    column = [along(axes[1], row, point[variables[1]]) for row in rows]
    return along(axes[0], column, point[variables[0]])


# SDC

def read_sdc(name):
    """Commands of a written SDC, one per logical line, with the objects they name."""
    sdc = {"commands": [], "clocks": {}, "cases": {}, "pin_cases": {}, "ports": set(), "pins": set(), "loads": {},
           "paths": []}
    with open(name) as source:
        raw = source.read()
    for number, line in enumerate(raw.splitlines(), 1):
        if re.search(r"(^|[\s{\"\[=])/[\w.~-]", line):
            sdc["paths"].append(f"{name}:{number}")
    logical = re.sub(r"\\\n", " ", raw).splitlines()
    for line in logical:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        sdc["commands"].append(words[0])
        sdc["ports"].update(re.findall(r"get_ports \{([^}]*)\}", line))
        sdc["pins"].update(re.findall(r"get_pins \{([^}]*)\}", line))
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                sdc["clocks"][match.group(1)] = float(match.group(2))
        elif words[0] == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) \[get_(ports|pins) \{(\S+)\}\]", line)
            if match:
                sdc["cases" if match.group(2) == "ports" else "pin_cases"][match.group(3)] = match.group(1)
        elif words[0] == "set_load":
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                sdc["loads"][match.group(2)] = float(match.group(1))
    return sdc


def netlist_instances(name):
    with open(name) as source:
        return {match.group(1).lstrip("\\") for match in
                re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", source.read(), re.M)}


# checks: each returns a summary and the problems it found

def check_files(args):
    missing = [name for name in VIEWS + ["manifest.txt"]
               if not os.path.isfile(os.path.join(args.handoff, name))
               or os.path.getsize(os.path.join(args.handoff, name)) == 0]
    return f"{len(VIEWS)} views and the manifest", [f"missing or empty: {name}" for name in missing]


def check_manifest(args):
    problems = []
    with open(os.path.join(args.handoff, "manifest.txt")) as source:
        lines = source.read().splitlines()
    if len(lines) < 3:
        return "", ["manifest has no header"]
    commit = re.match(r"# commit ([0-9a-f]{40})(-dirty)?$", lines[1])
    run = re.match(r"# run (\S+), final\.def of (\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)$", lines[2])
    if not commit:
        problems.append(f"unparsed commit line '{lines[1]}'")
    elif subprocess.run(["git", "cat-file", "-e", commit.group(1) + "^{commit}"], cwd=ROOT,
                        capture_output=True).returncode != 0:
        problems.append(f"commit {commit.group(1)} is not in this repository")
    if not run:
        problems.append(f"unparsed run line '{lines[2]}'")
    else:
        definition = os.path.join(args.flow, "final.def")
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(definition)).strftime("%Y-%m-%d %H:%M:%S")
        if os.path.realpath(run.group(1)) != os.path.realpath(args.flow) or run.group(2) != stamp:
            problems.append(f"run line names {run.group(1)} of {run.group(2)}, the layout is {args.flow} of {stamp}")
    listed = {}
    for line in lines[3:]:
        match = re.match(r"([0-9a-f]{64})  (\S+)$", line)
        if not match:
            problems.append(f"unparsed manifest line '{line}'")
            continue
        listed[match.group(2)] = match.group(1)
    if sorted(listed) != sorted(VIEWS):
        problems.append(f"manifest lists {sorted(set(listed) ^ set(VIEWS))} differently from the views")
    for name, digest in listed.items():
        path = os.path.join(args.handoff, name)
        if os.path.isfile(path) and sha256(path) != digest:
            problems.append(f"{name} differs from its manifest entry")
    summary = f"{len(listed)} files, commit {commit.group(1)[:12] + (commit.group(2) or '') if commit else '?'}"
    return summary, problems


def check_copies(args):
    problems = []
    for view, original in COPIES.items():
        if sha256(os.path.join(args.handoff, view)) != sha256(os.path.join(args.flow, original)):
            problems.append(f"{view} differs from {original} of {args.flow}")
    return "database, GDS and netlist equal the layout's", problems


def check_lef(args, layout):
    problems = []
    lef = read_lef(os.path.join(args.handoff, f"{DESIGN}.lef"))
    units = layout["units"]

    def microns(box):
        return tuple(round(value / units, 4) for value in box)

    def rounded(box):
        return tuple(round(value, 4) for value in box)

    die = microns(layout["die"])
    size = (round(die[2] - die[0], 4), round(die[3] - die[1], 4))
    if lef["macro"] != DESIGN:
        problems.append(f"macro {lef['macro']}, not {DESIGN}")
    if lef["size"] is None or tuple(round(value, 4) for value in lef["size"]) != size:
        problems.append(f"size {lef['size']} against the die's {size}")
    if len(lef["pins"]) != len(layout["pins"]) or len(layout["pins"]) != layout["declared_pins"]:
        problems.append(f"{len(lef['pins'])} pins against {len(layout['pins'])} in the DEF "
                        f"({layout['declared_pins']} declared)")
    for name in sorted(set(layout["pins"]) - set(lef["pins"]))[:10]:
        problems.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef["pins"]) - set(layout["pins"]))[:10]:
        problems.append(f"pin {name} is not in the DEF")

    # signal pins: layers, positions and direction as placed
    for name in sorted(set(lef["pins"]) & set(layout["pins"]) - set(SUPPLIES)):
        direction, _, shapes = lef["pins"][name]
        placed_direction, _, placed = layout["pins"][name]
        if sorted(shapes) != sorted(placed):
            problems.append(f"pin {name} on {sorted(shapes)}, placed on {sorted(placed)}")
            continue
        for layer in shapes:
            if sorted(rounded(box) for box in shapes[layer]) != sorted(microns(box) for box in placed[layer]):
                problems.append(f"pin {name} on {layer} at {shapes[layer]}, placed at "
                                f"{[microns(box) for box in placed[layer]]}")
        if direction != placed_direction:
            problems.append(f"pin {name} is {direction}, placed as {placed_direction}")

    # supply pins: the M8 and M9 straps, which hold the pins of the DEF
    for name, use in SUPPLIES.items():
        if name not in lef["pins"] or name not in layout["straps"]:
            problems.append(f"no {name} pin or no {name} straps")
            continue
        _, lef_use, shapes = lef["pins"][name]
        straps = layout["straps"][name]
        if lef_use != use:
            problems.append(f"{name} has USE {lef_use}")
        if sorted(shapes) != ["M8", "M9"]:
            problems.append(f"{name} on {sorted(shapes)}, not M8 and M9")
        for layer in ("M8", "M9"):
            found = sorted(rounded(box) for box in shapes.get(layer, []))
            expected = sorted(microns(box) for box in straps.get(layer, []))
            if found != expected:
                problems.append(f"{name} has {len(found)} shapes on {layer}, the layout {len(expected)} straps "
                                f"({len(set(found) ^ set(expected))} differ)")
        for layer, boxes in layout["pins"].get(name, (None, None, {}))[2].items():
            for box in boxes:
                box = microns(box)
                if not any(strap[0] <= box[0] and strap[1] <= box[1] and strap[2] >= box[2] and strap[3] >= box[3]
                           for strap in shapes.get(layer, [])):
                    problems.append(f"{name} pin of the DEF at {box} on {layer} lies on no strap of the LEF")

    # obstructions
    if sorted(lef["obstructions"]) != sorted(OBSTRUCTED):
        problems.append(f"obstructions on {sorted(lef['obstructions'])}, not M1 to M7")
    for layer, boxes in lef["obstructions"].items():
        if not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3] for box in boxes):
            problems.append(f"obstruction on {layer} does not cover the die")
    supply_shapes = sum(len(boxes) for name in SUPPLIES for boxes in lef["pins"].get(name, [0, 0, {}])[2].values())
    summary = (f"{size[0]} x {size[1]} um, {len(lef['pins'])} pins, supply pins with {supply_shapes} strap shapes, "
               f"obstructions on {','.join(sorted(lef['obstructions']))}")
    return summary, problems


def check_liberty(args, layout, corner):
    problems = []
    library = read_liberty(os.path.join(args.handoff, f"{DESIGN}_{corner}.lib"))
    if library["args"] != [f"{DESIGN}_{corner}"]:
        problems.append(f"library {library['args']}")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[DESIGN]]:
        return "", problems + [f"cells {[cell['args'] for cell in cells]}, not {DESIGN} alone"]
    pins = liberty_pins(cells[0])
    signals = {name: value[0] for name, value in layout["pins"].items() if name not in SUPPLIES}
    if set(pins) != set(signals):
        problems.append(f"{len(pins)} pins against {len(signals)} signal pins of the DEF "
                        f"({len(set(pins) ^ set(signals))} differ)")
    for name in sorted(set(pins) & set(signals)):
        if pins[name]["attributes"].get("direction", "").upper() != signals[name]:
            problems.append(f"pin {name} is {pins[name]['attributes'].get('direction')}, the DEF's {signals[name]}")
    power = sorted(group["args"][0] for group in cells[0]["groups"] if group["kind"] == "pg_pin")
    if power != sorted(SUPPLIES):
        problems.append(f"power pins {power}")
    arcs = sum(1 for pin in pins.values() for group in pin["groups"] if group["kind"] == "timing")

    # the constraints the model was written from
    model = os.path.join(args.handoff, "work", f"model_{corner}.sdc")
    if not os.path.isfile(model):
        problems.append(f"missing {model}")
    else:
        commands = read_sdc(model)["commands"]
        if "set_driving_cell" in commands or "create_clock" not in commands:
            problems.append(f"{model} has {commands.count('set_driving_cell')} set_driving_cell and "
                            f"{commands.count('create_clock')} create_clock")
    summary = (f"{library['attributes'].get('nom_voltage')} V, {library['attributes'].get('nom_temperature')} C, "
               f"{len(pins)} pins, {arcs} timing groups")
    return summary, problems


def check_spef(args, layout, corner):
    problems = []
    name = os.path.join(args.handoff, f"{DESIGN}_{corner}.spef")
    names = {}
    ports = {}
    nets = ends = 0
    section = "header"
    header = {}
    with open(name) as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
            elif line.startswith("*END"):
                ends += 1
            elif section == "nets":
                continue
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "header" and line.startswith("*"):
                key, _, value = line.partition(" ")
                header[key] = value.strip().strip('"')
            elif section == "names" and line.startswith("*"):
                index, mapped = line.split(None, 1)
                names[index] = mapped.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif line.strip():
                raise Unparsed(f"{name}: '{line.strip()[:60]}' in the {section}")
    if header.get("*DESIGN") != DESIGN or header.get("*T_UNIT") != "1 NS" or "*SPEF" not in header:
        problems.append(f"header {header}")
    directions = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    signals = {pin: directions.get(value[0]) for pin, value in layout["pins"].items() if pin not in SUPPLIES}
    if ports != signals:
        problems.append(f"{len(ports)} ports against {len(signals)} signal pins of the DEF "
                        f"({len(set(ports.items()) ^ set(signals.items()))} differ)")
    if nets == 0 or nets != ends:
        problems.append(f"{nets} nets and {ends} ends")
    return f"{len(ports)} ports, {nets} nets", problems


def check_sdc(args, layout, instances, mode):
    problems = []
    sdc = read_sdc(os.path.join(args.handoff, f"{DESIGN}_{mode}.sdc"))
    unknown = sorted(set(sdc["commands"]) - SDC_COMMANDS)
    if unknown:
        problems.append(f"commands outside the SDC set: {unknown}")
    if sdc["paths"]:
        problems.append(f"absolute paths at {sdc['paths'][:5]}")
    if sdc["commands"][:1] != ["current_design"]:
        problems.append("no current_design at the start")
    if sorted(sdc["clocks"]) != sorted(CLOCKS):
        problems.append(f"clocks {sorted(sdc['clocks'])}")
    if sdc["cases"] != CASES[mode]:
        problems.append(f"case analysis {sdc['cases']}, not {CASES[mode]}")
    if sdc["pin_cases"] != PIN_CASES[mode]:
        problems.append(f"case analysis on pins {sdc['pin_cases']}, not {PIN_CASES[mode]}")
    strange_ports = sorted(sdc["ports"] - set(layout["pins"]))
    if strange_ports:
        problems.append(f"ports not in the layout: {strange_ports[:5]}")
    strange_pins = sorted(pin for pin in sdc["pins"] if pin.rsplit("/", 1)[0] not in instances)
    if strange_pins:
        problems.append(f"pins of no instance of the netlist: {strange_pins[:5]}")
    summary = f"{len(sdc['commands'])} commands, {len(sdc['clocks'])} clocks, {len(sdc['pins'])} reference pins"
    return summary, problems


def check_chains(args, instances):
    problems = []
    recorded = {}
    with open(os.path.join(args.flow, "scan_chains_cts.txt")) as source:
        for line in source:
            match = re.match(r"chain\s+(\d+)\s+(\d+) flops", line)
            if match:
                recorded[int(match.group(1))] = int(match.group(2))
    with open(os.path.join(args.handoff, f"{DESIGN}_scan_chains.tsv")) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if rows[0] != ["chain", "scan_in", "scan_out", "length", "clock", "first_register", "last_register"]:
        return "", [f"header {rows[0]}"]
    if len(rows) - 1 != CHAINS or len(recorded) != CHAINS:
        problems.append(f"{len(rows) - 1} chains listed, {len(recorded)} recorded, {CHAINS} expected")
    for row in rows[1:]:
        if len(row) != 7 or not row[0].isdigit() or not row[3].isdigit():
            problems.append(f"unparsed chain row {row}")
            continue
        index = int(row[0])
        if row[1:3] != [f"scan_in[{index}]", f"scan_out[{index}]"]:
            problems.append(f"chain {index} runs from {row[1]} to {row[2]}")
        if int(row[3]) != recorded.get(index):
            problems.append(f"chain {index} has {row[3]} registers, scan_chains_cts.txt {recorded.get(index)}")
        if row[4] not in CLOCKS:
            problems.append(f"chain {index} on clock {row[4]}")
        for register in row[5:7]:
            if register not in instances:
                problems.append(f"chain {index}: {register} is not in the netlist")
    total = sum(int(row[3]) for row in rows[1:] if len(row) == 7 and row[3].isdigit())
    return f"{len(rows) - 1} chains, {total} registers", problems


def check_occ(args):
    with open(os.path.join(args.handoff, "occ_results.tsv")) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    problems = []
    header = ["occ", "phases_run", "captures_passed", "pulses_seen", "shortest_pulse_ps", "shortest_pulse_periods",
              "result"]
    if rows[0] != header:
        return "", [f"header {rows[0]}"]
    if [row[0] for row in rows[1:]] != OCC_CONTROLLERS:
        problems.append(f"controllers {[row[0] for row in rows[1:]]}")
    for row in rows[1:]:
        if len(row) != len(header) or row[1:4] != [str(OCC_OFFSETS), str(OCC_OFFSETS), str(2 * OCC_OFFSETS)] \
                or row[6] != "pass":
            problems.append(f"{row[0]}: {dict(zip(header[1:], row[1:]))}")
    return f"{len(rows) - 1} controllers, {OCC_OFFSETS} phases each", problems


def check_port_timing(args, layout):
    problems = []
    command = layout_command(args.layout)
    if not command:
        return "", [f"no layout command ({LAYOUT_VARIABLE})"]
    work = os.path.join(args.handoff, "work")
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "port_timing.tsv")
    log_name = os.path.join(work, "port_timing.log")
    if os.path.exists(table):
        os.remove(table)
    library = read_liberty(os.path.join(args.handoff, f"{DESIGN}_ss.lib"))
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = liberty_pins(cell)
    loads = read_sdc(os.path.join(args.handoff, f"{DESIGN}_func.sdc"))["loads"]

    # The model writes its setup and hold tables with every output at its max_capacitance, the port's own net
    # included, so the timer gets the same loads for the inputs.
    outputs = sorted(name for name, pin in pins.items() if pin["attributes"].get("direction") == "output")
    limits = {}
    for name in outputs:
        attributes = pins[name]["attributes"]
        if "max_capacitance" not in attributes or name not in loads:
            problems.append(f"{name}: max_capacitance {attributes.get('max_capacitance')}, load {loads.get(name)}")
            continue
        limits[name] = float(attributes["max_capacitance"]) - float(attributes.get("capacitance", 0.0))
        if limits[name] < 0:
            problems.append(f"{name}: max_capacitance below the pin's own capacitance")
    if problems or not outputs:
        return "", problems or ["no outputs in the Liberty"]
    output_loads = os.path.join(work, "output_loads.tsv")
    with open(output_loads, "w") as listing:
        listing.write("port\tlimit_load\tconstraint_load\n")
        for name in outputs:
            listing.write(f"{name}\t{limits[name]:.4f}\t{loads[name]:.4f}\n")

    environment = dict(os.environ, KIND="ports", CORNER="ss", HANDOFF_DIR=os.path.abspath(args.handoff),
                       FLOW_DIR=os.path.abspath(args.flow), PORTS=" ".join(args.ports), PORT_TIMING=table,
                       OUTPUT_LOADS=output_loads)
    with open(log_name, "w") as log:
        try:
            run = subprocess.run(shlex.split(command) + ["flow/handoff.tcl"], cwd=ROOT, env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            return "", [f"timer session did not finish: {error}"]
    with open(log_name) as log:
        complaints = [line.strip() for line in log if re.search(r"\[(WARNING|ERROR) STA-|^Error", line)]
    if run.returncode != 0 or complaints or not os.path.isfile(table):
        return "", [f"timer session exit {run.returncode}, see {log_name}"] + complaints[:5]

    with open(table) as source:
        measured = [line.rstrip("\n").split("\t") for line in source][1:]
    comparisons = []
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output_max": "rising_edge",
             "clock_to_output_min": "rising_edge"}
    for row in measured:
        if len(row) != 4 or row[1] not in kinds or row[3] == "none":
            problems.append(f"no timing for {row}")
            continue
        port, check, clock, value = row[0], row[1], row[2], float(row[3])
        groups = [group for group in pins.get(port, {"groups": []})["groups"] if group["kind"] == "timing"
                  and group["attributes"].get("timing_type") == kinds[check]
                  and group["attributes"].get("related_pin") == clock]
        # The model writes the early clock-to-output times in the group with an sdf_cond.
        if check == "clock_to_output_max":
            groups = [group for group in groups if "sdf_cond" not in group["attributes"]]
        elif check == "clock_to_output_min":
            groups = [group for group in groups if "sdf_cond" in group["attributes"]]
        if len(groups) != 1:
            problems.append(f"{port}: {len(groups)} {kinds[check]} groups on {clock} in the Liberty")
            continue
        # The tables count the port's own net in the load and give it as the pin's capacitance, which is where
        # they start.
        own = float(pins[port]["attributes"].get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": own + loads.get(port, 0.0)}
        tables = {table["kind"]: table_value(table, templates, point) for table in groups[0]["groups"]
                  if table["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
        if len(tables) != 2 or (check.startswith("clock") and port not in loads):
            problems.append(f"{port}: tables {sorted(tables)}, load {loads.get(port)}")
            continue
        model = min(tables.values()) if check == "clock_to_output_min" else max(tables.values())
        comparisons.append((port, check, clock, value, model))
        if abs(model - value) > args.tolerance:
            problems.append(f"{port} {check}: Liberty {model:.2f} ps, timer {value:.2f} ps")
    if len(comparisons) != 2 * len(args.ports):
        problems.append(f"{len(comparisons)} arcs compared of {2 * len(args.ports)}")
    worst = max((abs(model - value) for _, _, _, value, model in comparisons), default=0.0)
    lines = [f"{len(comparisons)} arcs of {len(args.ports)} ports, largest difference {worst:.2f} ps"]
    lines += [f"    {port:<16} {check:<20} {clock}  timer {value:8.2f} ps  Liberty {model:8.2f} ps"
              for port, check, clock, value, model in comparisons]
    return "\n".join(lines), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--flow", required=True, help="run folder of the routed layout")
    parser.add_argument("--layout", help=f"layout tool command (default: {LAYOUT_VARIABLE} in tools/tools.mk)")
    parser.add_argument("--ports", nargs="+", default=PORTS, help="ports whose Liberty arcs are held to the timer")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps between the Liberty and the timer")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds the timer session may take")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def record(name, check, *inputs):
        nonlocal passed, failed
        try:
            summary, problems = check(args, *inputs)
        except Unparsed as error:
            summary, problems = "", [f"unparsed: {error}"]
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            summary, problems = "", [f"{type(error).__name__}: {error}"]
        passed += not problems
        failed += bool(problems)
        print(f"{name:<14} {'pass' if not problems else 'FAIL'}  {summary}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")

    try:
        layout = read_def(os.path.join(args.flow, "final.def"))
        instances = netlist_instances(os.path.join(args.handoff, f"{DESIGN}.v"))
    except (OSError, Unparsed) as error:
        print(f"layout: {error}")
        print("0 passed, 1 failed")
        return 1

    record("files", check_files)
    record("manifest", check_manifest)
    record("copies", check_copies)
    record("lef", check_lef, layout)
    for corner in CORNERS:
        record(f"liberty {corner}", check_liberty, layout, corner)
    for corner in CORNERS:
        record(f"spef {corner}", check_spef, layout, corner)
    for mode in MODES:
        record(f"sdc {mode}", check_sdc, layout, instances, mode)
    record("scan chains", check_chains, instances)
    record("occ", check_occ)
    record("port timing", check_port_timing, layout)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
