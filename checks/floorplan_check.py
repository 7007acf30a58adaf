#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = 56.0
UTILIZATION_ROOM = 1.0
TOP_SIGNAL_LAYER = 7
MACRO = "fakeregfile_128x64"
FABRIC_GROUPS = ["aw", "w", "b", "ar", "r"]
CHANNEL_GROUPS = ["cmd", "w", "r"]
CHAINS = 16


class Design:
    """Die, pins, components and nets of a DEF file, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = [(float(y) / self.dbu, int(count)) for y, count in
                     re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO (\d+) BY 1", text, re.M)]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
            if found:
                name, master, _, x, y, orientation = found.groups()
                self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orientation)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[unescape(name)] = (master, None, None, None)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            place = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
            use = re.search(r"\+ USE (\w+)", entry)
            if name and place and not (use and use.group(1) in ("POWER", "GROUND")):
                layer, _, _, _, _, x, y = place.groups()
                self.pins[unescape(name.group(1))] = (layer, int(x) / self.dbu, int(y) / self.dbu)
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                self.nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1))) if section else set()


def unescape(name):
    return name.replace("\\", "")


def lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + [os.path.join(platform, MACRO + ".lef")]:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def core_of(design):
    """The rows' extent, which is the core."""
    rows = [y for y, _ in design.rows]
    return min(rows), max(rows) + 0.27


def check_utilization(report, floorplan, sizes):
    cells = sum(sizes[master][0] * sizes[master][1] for master, *_ in floorplan.components.values()
                if master != MACRO and not master.startswith("TAPCELL"))
    macros = sum(sizes[master][0] * sizes[master][1] for master, *_ in floorplan.components.values() if master == MACRO)
    bottom, top = core_of(floorplan)
    margin = bottom - floorplan.die[1]
    core = (floorplan.die[2] - floorplan.die[0] - 2 * margin) * (top - bottom)
    utilization = 100 * (cells + macros) / core
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_ROOM,
                f"{utilization:.1f}% of a {core:.0f} um2 core (cells {cells:.0f} um2, macros {macros:.0f} um2), target {UTILIZATION}% +-{UTILIZATION_ROOM}")
    width, height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    report.item("die", abs(width / height - 2) < 0.01, f"{width:.2f} x {height:.2f} um, aspect {width / height:.3f}, target 2")


def macros_of(design):
    found = {}
    for name, (master, x, y, orientation) in design.components.items():
        if master == MACRO:
            found[name] = (x, y, orientation)
    return found


def check_macros(report, design, sizes):
    macros = macros_of(design)
    report.item("macro count", len(macros) == 8, f"{len(macros)} SRAMs, 8 expected")
    width, height = sizes[MACRO]
    bottom, top = core_of(design)
    margin = bottom - design.die[1]
    boxes = {}
    for name, (x, y, orientation) in sorted(macros.items()):
        found = re.match(r"u_bank(\d)\.u_sram_(low|high)\.u_macro$", name)
        if not found or x is None:
            report.item(f"macro {name}", False, "not a placed reorder SRAM of a bank")
            continue
        bank, half = int(found.group(1)), found.group(2)
        wanted = "S" if half == "low" else "FS"
        report.item(f"orientation {name}", orientation == wanted, f"{orientation}, {wanted} expected")
        boxes[name] = (x, y, x + width, y + height)
        inside = x >= margin and y >= bottom and x + width <= design.die[2] - margin and y + height <= top
        report.item(f"inside core {name}", inside, f"({x:.2f}, {y:.2f}) to ({x + width:.2f}, {y + height:.2f})")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.item("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")
    for bank in range(4):
        low, high = boxes.get(f"u_bank{bank}.u_sram_low.u_macro"), boxes.get(f"u_bank{bank}.u_sram_high.u_macro")
        if low and high:
            report.item(f"pair {bank}", low[2] < high[0] and low[1] == high[1],
                        f"low macro ends at x {low[2]:.2f}, high macro starts at x {high[0]:.2f}, gap {high[0] - low[2]:.2f} um")
    return boxes


def overlap(a, b, room=0.0):
    return a[0] < b[2] + room and b[0] < a[2] + room and a[1] < b[3] + room and b[1] < a[3] + room


def check_keepouts(report, design, boxes, sizes):
    halo = 1.0
    intruders = []
    for name, (master, x, y, orientation) in design.components.items():
        if master == MACRO or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        for macro, box in boxes.items():
            if overlap(cell, box, halo - 1e-6):
                intruders.append(f"{name} at {macro}")
    report.item("keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of an SRAM" +
                (f", first {intruders[0]}" if intruders else ""))


def check_pins(report, design):
    die_left, die_bottom, die_right, die_top = design.die
    middle = (die_left + die_right) / 2
    groups = collections.defaultdict(list)
    wrong = []
    for name, (layer, x, y) in design.pins.items():
        fabric = re.match(r"fab([01])_(aw|w|b|ar|r)", name)
        channel = re.match(r"ch([0-3])_(cmd|w|r)", name)
        if fabric:
            port = int(fabric.group(1))
            groups[f"fabric{port}.{fabric.group(2)}"].append(x)
            half = x < middle if port == 0 else x > middle
            if abs(y - die_top) > 0.5 or layer not in ("M5", "M7") or not half:
                wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
        elif channel:
            index = int(channel.group(1))
            groups[f"channel{index}.{channel.group(2)}"].append(x)
            quarter = (die_right - die_left) / 4
            inside = die_left + index * quarter - 5 <= x <= die_left + (index + 1) * quarter + 5
            if abs(y - die_bottom) > 0.5 or layer not in ("M5", "M7") or not inside:
                wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
        elif abs(x - die_left) > 0.5 or layer not in ("M4", "M6"):
            wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
    report.item("pin sides", not wrong, f"{len(design.pins)} pins, {len(wrong)} off their edge, half, quarter or layers" +
                (f", first {wrong[0]}" if wrong else ""))
    disorder = []
    for prefix, order in [(f"fabric{port}", FABRIC_GROUPS) for port in (0, 1)] + [(f"channel{index}", CHANNEL_GROUPS) for index in range(4)]:
        spans = [(min(groups[f"{prefix}.{group}"]), max(groups[f"{prefix}.{group}"])) for group in order if groups[f"{prefix}.{group}"]]
        if len(spans) != len(order) or any(spans[i][1] > spans[i + 1][0] for i in range(len(spans) - 1)):
            disorder.append(prefix)
    report.item("pin groups", not disorder, "AW, W, B, AR, R and command, write, read from west to east" +
                (f"; out of order in {', '.join(disorder)}" if disorder else ""))


def check_layers(report, design, flow):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        settings += re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", open(path).read())
    good = bool(settings) and all(1 <= int(low) and int(high) == TOP_SIGNAL_LAYER for low, high in settings)
    report.item("routing layers", good, f"signal ranges in the flow scripts: {', '.join(f'M{low}-M{high}' for low, high in settings) or 'none'}, top M{TOP_SIGNAL_LAYER}")
    high_pins = [name for name, (layer, *_) in design.pins.items() if int(layer[1:]) > TOP_SIGNAL_LAYER]
    high_wires = [layer for layer in design.wire_layers if int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.item("signal layers", not high_pins and not high_wires,
                f"{len(high_pins)} signal pins and wires on {', '.join(sorted(high_wires)) or 'no layer'} above M{TOP_SIGNAL_LAYER}")


def check_chains(report, design, record):
    if not design.nets:
        report.item("scan chains", False, "the design has no nets to trace")
        return
    if not os.path.exists(record):
        report.item("scan chains", False, f"no chain record at {record}")
        return
    domains = {}
    for line in open(record):
        found = re.match(r"chain\s+(\d+) (\w+)\s+(\d+) flops", line)
        if found:
            domains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    net_of = {}
    for net, pins in design.nets.items():
        for pin in pins:
            net_of[pin] = net
    problems = []
    lengths = collections.defaultdict(list)
    for index in range(CHAINS):
        flops, ending = trace_chain(design, net_of, index)
        if ending != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ending}")
            continue
        if index not in domains or len(flops) != domains[index][1]:
            problems.append(f"chain {index} has {len(flops)} flops, the record says {domains.get(index, ('?', '?'))[1]}")
            continue
        if "first_stage" in flops[-1]:
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        lengths[domains[index][0]].append(len(flops))
    for domain, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            problems.append(f"{domain} chains from {min(counts)} to {max(counts)} flops")
    total = sum(sum(counts) for counts in lengths.values())
    for domain, counts in lengths.items():
        share = CHAINS * sum(counts) / total if total else 0
        if abs(len(counts) - share) > 1:
            problems.append(f"{domain} has {len(counts)} chains for a share of {share:.1f}")
    controls = [name for name, (master, *_) in design.components.items() if re.match(r"u_[fm]clk_occ\.", name) and master.startswith("SDF")]
    if controls:
        problems.append(f"{len(controls)} OCC control flops are scan flops, first {controls[0]}")
    summary = ", ".join(f"{domain} {len(counts)} x {min(counts)}-{max(counts)}" for domain, counts in sorted(lengths.items()))
    report.item("scan chains", not problems, f"{summary}" + (f"; {problems[0]}" if problems else "") +
                (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))


def trace_chain(design, net_of, index):
    """Follows scan_in[index] from flop to flop, through buffers and inverters, to the port it ends at."""
    flops = []
    net = net_of.get(("PIN", f"scan_in[{index}]"))
    while net is not None and len(flops) <= len(design.components):
        found = next_scan_load(design, net_of, net)
        if found is None:
            return flops, "nothing"
        if found[0] == "PIN":
            return flops, found[1]
        flops.append(found[0])
        net = net_of.get((found[0], "QN"))
    return flops, "nothing"


def next_scan_load(design, net_of, start):
    """The first scan input or scan output port behind this net and the buffers and inverters it drives. The
    chain enters the gate at each scan output on its A pin; pin B takes test_mode."""
    frontier, seen = [start], {start}
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in design.nets[net]:
                master = design.components.get(inst, ("",))[0]
                if inst == "PIN" and pin.startswith("scan_out"):
                    return inst, pin
                if pin == "SI" and master.startswith("SDF"):
                    return inst, pin
                if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB\d|AND2", master):
                    output = net_of.get((inst, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", default="build/flow/floorplan.def", help="DEF of the floorplan stage")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="chain record of the scan stitch")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    arguments = parser.parse_args()
    report = Report()
    try:
        sizes = lef_sizes()
        floorplan = Design(arguments.floorplan)
        placed = Design(arguments.placed)
        check_utilization(report, floorplan, sizes)
        boxes = check_macros(report, placed, sizes)
        check_keepouts(report, placed, boxes, sizes)
        check_pins(report, placed)
        check_layers(report, placed, arguments.flow)
        check_chains(report, placed, arguments.chains)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        report.item("inputs", False, f"could not be read: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
