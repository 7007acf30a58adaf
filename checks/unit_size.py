#!/usr/bin/env python3
"""Instances and cell area of a flat netlist by top-level unit, as a reStructuredText list-table.

Synthesis names only registers, clock gates and instantiated cells, so an unnamed cell (``_123_``) is given to the
unit whose named cells its outputs reach, or counts as shared when they reach several. Cells the layout adds are
counted by kind.
"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

SRAM = "fakeregfile_128x64"
VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        SRAM + ".lef")

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
UNNAMED = re.compile(r"^_\d+_$")

# Rows by kind, for cells the layout flow names (flow/*.tcl and OpenROAD's repair and clock tree commands).
CLOCK_TREE = "clock tree"
REPAIR = "timing repair"
HOLD = "hold buffers"
PORT_BUFFERS = "port buffers"
SCAN_OUT = "scan-out gates"
TAPS = "taps and edge cells"
FILLERS = "fillers and decaps"
TOP = "top level, no unit"
OTHER = "other names, no unit"
SHARED = "shared: other sets of units"
LOOSE = "logic reaching no unit"
UNNAMED_ROW = "unnamed logic"
KINDS = [
    (re.compile(r"^(clkbuf_|clkload\d|sram_clock_buffer_\d|ring_clock_delay\d|[fmrt]clk_occ_buffer\d*$)"),
     CLOCK_TREE),
    (re.compile(r"^(rebuffer|remap|load_slew|max_cap|max_length|split|wire|clone|gate_clone|fanout)\d+$"), REPAIR),
    (re.compile(r"^(hold|port_hold|eco_hold)\d+$"), HOLD),
    (re.compile(r"^(port_buffer\d+|port_output_buffer_\d+)$"), PORT_BUFFERS),
    (re.compile(r"^scan_out_gate_\d+$"), SCAN_OUT),
]
PHYSICAL_ROWS = (TAPS, FILLERS)
TRANSPARENT_ROWS = (CLOCK_TREE, REPAIR, HOLD, PORT_BUFFERS)

HEADER = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*\Z", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET_TOKEN = re.compile(r"\s*(?:(\\\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
                       r"|([{},]))")
DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|tri|supply0|supply1)\b[^;]*;\s*\Z", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*\Z", re.S)
LIBERTY_TOKEN = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\barea\s*:\s*"?([-+\d.eE]+)'
                           r'|\b(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')


class Failure(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def liberty_files(flow_home):
    """The slow-corner files flow/libraries.tcl reads: the first of each group and flavour, then the SRAM."""
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise Failure(f"no Liberty file for {group} {vt} SS in {folder}")
            files.append(found[0])
    files.append(os.path.join(folder, SRAM + ".lib"))
    return files


def read_liberty(paths):
    """Area and output pins of every cell."""
    areas, outputs = {}, defaultdict(set)
    for path in paths:
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            name, area, pin_name, direction = match.groups()
            if name:
                cell, pin = name, None
            elif area is not None and cell and cell not in areas:
                areas[cell] = float(area)
            elif pin_name:
                pin = re.sub(r"\[.*", "", pin_name)
            elif direction and cell and pin:
                if direction == "output":
                    outputs[cell].add(pin)
                elif direction == "inout":
                    raise Failure(f"{path}: inout pin {cell}/{pin} is not handled")
    return areas, outputs


def read_lef_sizes(flow_home):
    sizes = {}
    for name in LEFS:
        path = os.path.join(flow_home, "platforms", "asap7", "lef", name)
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path),
                                               re.M | re.S):
            sizes[macro] = float(width) * float(height)
    return sizes


def net_names(expression, where):
    names = []
    position = 0
    expression = expression.strip() + " "
    while position < len(expression.rstrip()):
        match = NET_TOKEN.match(expression, position)
        if not match or match.end() == position:
            raise Failure(f"{where}: cannot read the connection '{expression.strip()}'")
        escaped, plain, _constant, _punctuation = match.groups()
        if escaped:
            names.append(escaped[1:])
        elif plain:
            names.append(re.sub(r"\s+", "", plain))
        position = match.end()
    return names


def read_netlist(path):
    """Instances as (master, name, {pin: [nets]})."""
    instances = []
    modules = ended = 0
    statement, start, in_comment = [], 0, False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if in_comment or line.lstrip().startswith("/*"):
                in_comment = "*/" not in line
                line = line.split("*/", 1)[1] if "*/" in line else ""
            stripped = line.strip()
            if not statement:
                if not stripped or stripped.startswith("//"):
                    continue
                if stripped == "endmodule":
                    ended += 1
                    continue
                start = number
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            where = f"{path}:{start}"
            if text.lstrip().startswith("module "):
                modules += 1
                if modules > 1:
                    raise Failure(f"{where}: a second module; the netlist is not flat")
                continue
            if DECLARATION.match(text):
                continue
            assigned = ASSIGN.match(text)
            if assigned:
                # An assignment joins a net to an output port; tracing stops there as at any port.
                net_names(assigned.group(1), where)
                net_names(assigned.group(2), where)
                continue
            header = HEADER.match(text)
            if not header:
                raise Failure(f"{where}: cannot read the statement '{text.strip()[:120]}'")
            master, name, body = header.groups()
            pins = {}
            for pin, expression in PIN.findall(body):
                pins[pin] = net_names(expression, where)
            if PIN.sub("", body).replace(",", "").strip():
                raise Failure(f"{where}: cannot read the connections of {name.strip()}")
            instances.append((master, name.strip().lstrip("\\"), pins))
    if statement:
        raise Failure(f"{path}:{start}: statement without an end")
    if not modules or ended != modules:
        raise Failure(f"{path}: no complete module (cut short?)")
    return instances


def classify(master, name):
    """Row of an instance by its name and master: a unit, a kind, or None for unnamed logic."""
    if FILLER.match(master):
        return FILLERS
    if TAP.match(master):
        return TAPS
    if "." in name:
        return name.split(".", 1)[0]
    if UNNAMED.match(name):
        return None
    for pattern, kind in KINDS:
        if pattern.match(name):
            return kind
    if "$" in name:
        return TOP
    return OTHER


def trace(instances, rows, outputs):
    """Units of unnamed cells: by the named cells their outputs reach, else by the cells that drive them."""
    drivers, loads = defaultdict(list), defaultdict(list)
    for index, (master, _name, pins) in enumerate(instances):
        out = outputs.get(master, set())
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in out else loads)[net].append(index)

    def neighbours(index, forward):
        master, _name, pins = instances[index]
        out = outputs.get(master, set())
        found = []
        for pin, nets in pins.items():
            if (pin in out) != forward:
                continue
            for net in nets:
                found.extend((loads if forward else drivers).get(net, ()))
        return found

    empty = frozenset()

    def walk(start, forward, memo):
        # The set of units reached. Iterative, as logic cones are deep; a loop is cut where it closes.
        stack = [(start, None)]
        on_stack = {start}
        while stack:
            index, pending = stack[-1]
            if pending is None:
                pending = neighbours(index, forward)
                stack[-1] = (index, pending)
            while pending:
                other = pending[-1]
                row = rows[other]
                if (row is None or row in TRANSPARENT_ROWS) and other not in memo and other not in on_stack:
                    stack.append((other, None))
                    on_stack.add(other)
                    break
                pending.pop()
            else:
                units = set()
                for other in neighbours(index, forward):
                    row = rows[other]
                    if row is None or row in TRANSPARENT_ROWS:
                        units.update(memo.get(other, empty))
                    elif row not in PHYSICAL_ROWS and row not in (SCAN_OUT, OTHER):
                        units.add(row)
                memo[index] = frozenset(units) if units else empty
                stack.pop()
                on_stack.discard(index)
        return memo[start]

    ahead, behind, labels = {}, {}, {}
    for index, row in enumerate(rows):
        if row is not None:
            continue
        units = walk(index, True, ahead) or walk(index, False, behind)
        labels[index] = next(iter(units)) if len(units) == 1 else (units or LOOSE)
    return labels


def shared_label(units):
    """'u_merge_xbar, u_read_tracker0/1' for a set of units."""
    families = defaultdict(list)
    for unit in sorted(units):
        match = re.match(r"(.*?)(\d+)$", unit)
        families[match.group(1) if match else unit].append(match.group(2) if match else "")
    parts = [family + "/".join(numbers) for family, numbers in sorted(families.items())]
    return "shared: " + ", ".join(parts)


def format_number(value, digits=0):
    return f"{value:,.{digits}f}"


def name_shared(labels, least):
    """Row names for shared cells: one row per set of unit kinds with at least `least` cells, the rest together."""
    kinds = defaultdict(list)
    for index, label in labels.items():
        if isinstance(label, frozenset):
            kinds[frozenset(re.sub(r"\d+$", "", unit) for unit in label)].append(index)
    for members in kinds.values():
        units = frozenset().union(*(labels[index] for index in members))
        name = shared_label(units) if len(members) >= least else SHARED
        for index in members:
            labels[index] = name
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat Verilog netlist (synth.v, final.v)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        help="OpenROAD flow folder with platforms/asap7 (default $FLOW_HOME or /opt/orfs/flow)")
    parser.add_argument("--names-only", action="store_true", help="leave unnamed logic cells in a row of their own")
    parser.add_argument("--title", default=None, help="caption of the table")
    parser.add_argument("--shared-row", type=int, default=2000,
                        help="least unnamed cells for a row of their own among those shared by the same kinds of unit")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist {arguments.netlist}")
        areas, outputs = read_liberty(liberty_files(arguments.flow_home))
        sizes = read_lef_sizes(arguments.flow_home)
        instances = read_netlist(arguments.netlist)
        if not instances:
            raise Failure(f"{arguments.netlist} has no instances")
        rows = [classify(master, name) for master, name, _pins in instances]
        for index, (master, name, pins) in enumerate(instances):
            if master == SRAM:
                if master not in sizes:
                    raise Failure(f"no LEF size for {master}")
            elif FILLER.match(master) or TAP.match(master):
                if master not in sizes:
                    raise Failure(f"no LEF size for the physical cell {master} ({name})")
            elif master not in areas:
                raise Failure(f"no Liberty area for {master} (instance {name})")
            if pins and master not in outputs and not (FILLER.match(master) or TAP.match(master)):
                raise Failure(f"no output pins known for {master} (instance {name})")
        if arguments.names_only:
            labels = {index: UNNAMED_ROW for index, row in enumerate(rows) if row is None}
        else:
            labels = trace(instances, rows, outputs)
            labels = name_shared(labels, arguments.shared_row)
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    fields = ("instances", "registers", "gates", "logic", "traced", "area", "srams", "sram_area")
    table = defaultdict(lambda: dict.fromkeys(fields, 0))
    for index, (master, _name, _pins) in enumerate(instances):
        row = rows[index]
        entry = table[labels[index] if row is None else row]
        entry["instances"] += 1
        if master == SRAM:
            entry["srams"] += 1
            entry["sram_area"] += sizes[master]
            continue
        entry["area"] += areas[master] if master in areas else sizes[master]
        if REGISTER.match(master):
            entry["registers"] += 1
        elif CLOCK_GATE.match(master):
            entry["gates"] += 1
        else:
            entry["logic"] += 1
            if row is None:
                entry["traced"] += 1

    def total(keys):
        return {field: sum(table[key][field] for key in keys) for field in fields}

    shared = sorted((key for key in table if key.startswith("shared: ") and key != SHARED),
                    key=lambda key: -table[key]["instances"])
    kinds = shared + [SHARED, LOOSE, UNNAMED_ROW, TOP, OTHER, SCAN_OUT, CLOCK_TREE, REPAIR, HOLD, PORT_BUFFERS]
    units = sorted((key for key in table if key not in kinds and key not in PHYSICAL_ROWS),
                   key=lambda key: (-table[key]["instances"], key))
    placed_keys = units + [key for key in kinds if key in table]
    placed = total(placed_keys)
    everything = total(list(table))

    title = arguments.title or f"Instances and area by unit, {arguments.netlist}"
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print("   :widths: 34 11 11 9 11 12 12 8")
    print()
    lines = [["Unit or kind", "Instances", "Registers", "Clock gates", "Other cells", "Cell area, um\\ :sup:`2`",
              "SRAMs (LEF area, um\\ :sup:`2`)", "Share of cells"]]

    def add(label, entry, share=True):
        srams = f"{entry['srams']} ({format_number(entry['sram_area'], 1)})" if entry["srams"] else ""
        lines.append([label, format_number(entry["instances"]), format_number(entry["registers"]),
                      format_number(entry["gates"]), format_number(entry["logic"]), format_number(entry["area"], 1),
                      srams, f"{100.0 * entry['instances'] / placed['instances']:.1f}%" if share else ""])

    for key in placed_keys:
        add(f"``{key}``" if key in units else key, table[key])
    add("Cells and macros", placed)
    for key in PHYSICAL_ROWS:
        if key in table:
            add(key + " (physical only)", table[key], share=False)
    add("All instances", everything, share=False)
    for line in lines:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}" if cell else "     -")
    print()
    physical = everything["instances"] - placed["instances"]
    print(f"instances {everything['instances']:,}: {placed['instances']:,} cells and macros "
          f"({placed['srams']} SRAMs), {physical:,} physical-only (taps, edge cells, fillers, decaps)")
    print(f"registers {placed['registers']:,}, clock gates {placed['gates']:,}, other cells {placed['logic']:,}, "
          f"of which {placed['traced']:,} unnamed" +
          ("" if arguments.names_only else " and given to units by connectivity"))
    print(f"cell area {placed['area']:,.1f} um2 (Liberty), SRAMs {placed['sram_area']:,.1f} um2 (LEF), together "
          f"{placed['area'] + placed['sram_area']:,.1f} um2; physical-only cells "
          f"{everything['area'] - placed['area']:,.1f} um2 (LEF)")
    return 0

if __name__ == "__main__":
    sys.exit(main())
