#!/usr/bin/env python3
"""Capture pulses of the on-chip clock controllers in zero-delay simulation, on the RTL or a netlist."""

import argparse
import os
import re
import sys

from simulation import COMMAND_VARIABLE, TIMEOUT, cell_models, kit_cells, simulate, simulator_template

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "occ_check_tb.sv")
TOP = "occ_check_tb"
OFFSETS = 64
EXPECTED = 2 + 2 * OFFSETS

RTL_FILES = ["rtl/ilc_sync.sv", "rtl/ilc_clock_gate.sv", "rtl/ilc_clock_mux.sv", "rtl/ilc_occ.sv"]
SRAM_MODEL = os.path.join(ROOT, "sim", "fakeregfile_128x64.sv")
CONTROLLERS = {"fclk": "u_fclk_occ", "mclk": "u_mclk_occ"}
COLUMNS = ["OCC", "phases run", "captures", "pulses seen", "shortest pulse", "result"]


def output_probe(text, controller):
    """The controller's output in the block: its port in a hierarchical netlist, else the net that its clock mux
    cell drives in a flat one."""
    if re.search(rf"^\s*ilc_occ\w*\s+{controller}\s*\(", text, re.M):
        return f"dut.{controller}.clk_out"
    cell = re.search(rf"^\s*\w+\s+\\{re.escape(controller)}\.u_mux\.u_cell\s+\((.*?)\);", text, re.M | re.S)
    if not cell:
        return None
    net = re.search(r"\.Y\(\s*(\\\S+ |[\w\[\]]+)\s*\)", cell.group(1))
    return f"dut.{net.group(1)}" if net else None


def summary(results, pulses):
    """One row per controller: its captures, the pulses on its output in every capture window and the shortest
    high phase among them. A capture counts when its RESULT line passed, and the row passes only with every
    offset run and passed and the functional window passed too."""
    rows = []
    for clock, controller in CONTROLLERS.items():
        own = {name: record for name, record in pulses.items() if name.split("/")[1] == clock}
        others = {name: record for name, record in pulses.items() if name.split("/")[1] != clock}
        passed = sum(1 for name in own if results.get(name) == "PASS")
        seen = sum(record[0] for record in own.values()) + sum(record[1] for record in others.values())
        highs = [record[2] for record in own.values() if record[0] > 0]
        period = next(iter(own.values()))[3] if own else None
        good = len(own) == OFFSETS and passed == OFFSETS and results.get(f"func/{clock}") == "PASS"
        rows.append({
            "occ": controller,
            "phases_run": len(own),
            "captures_passed": passed,
            "pulses_seen": seen,
            "shortest_pulse_ps": min(highs) if highs else None,
            "shortest_pulse_periods": min(highs) / period if highs else None,
            "clock": clock,
            "result": "pass" if good else "FAIL",
        })
    return rows


def table_cells(row):
    shortest = "none"
    if row["shortest_pulse_ps"] is not None:
        shortest = (f"{row['shortest_pulse_ps']:.2f} ps high "
                    f"({row['shortest_pulse_periods']:.2f} {row['clock']} period)")
    return [row["occ"], str(row["phases_run"]), f"{row['captures_passed']} of {row['phases_run']}",
            str(row["pulses_seen"]), shortest, row["result"]]


def write_table(base, rows, netlist):
    """The rows as a reStructuredText list-table and as a TSV."""
    with open(base + ".rst", "w") as table:
        table.write(f".. list-table:: OCC capture pulses over {OFFSETS} tclk phases, {netlist}\n")
        table.write("   :header-rows: 1\n\n")
        for line in [COLUMNS] + [table_cells(row) for row in rows]:
            table.write(f"   * - {line[0]}\n")
            for cell in line[1:]:
                table.write(f"     - {cell}\n")
    with open(base + ".tsv", "w") as table:
        table.write("\t".join(["occ", "phases_run", "captures_passed", "pulses_seen", "shortest_pulse_ps",
                               "shortest_pulse_periods", "result"]) + "\n")
        for row in rows:
            shortest = [f"{row[key]:.{digits}f}" if row[key] is not None else "none"
                        for key, digits in (("shortest_pulse_ps", 2), ("shortest_pulse_periods", 3))]
            table.write("\t".join([row["occ"], str(row["phases_run"]), str(row["captures_passed"]),
                                   str(row["pulses_seen"])] + shortest + [row["result"]]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist of the block (with --top) or of one controller")
    parser.add_argument("--cells", action="append", default=None,
                        help="cell model file (repeatable; default: the kit's models, renamed copies added for a netlist)")
    parser.add_argument("--top", action="store_true", help="the netlist holds the whole block")
    parser.add_argument("--fclk-probe", help="fclk controller output with --top (default: found in the netlist)")
    parser.add_argument("--mclk-probe", help="mclk controller output with --top (default: found in the netlist)")
    parser.add_argument("--simulator", help=f"command template (default: {COMMAND_VARIABLE} in tools/tools.mk)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "occ_check"), help="build folder")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds the simulation may take")
    parser.add_argument("--table", help="write the results per controller to TABLE.rst and TABLE.tsv")
    args = parser.parse_args()
    netlist_name = os.path.basename(args.netlist) if args.netlist else "RTL"

    # inputs
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    problems = []
    template = simulator_template(args.simulator)
    if not template:
        problems.append(f"no simulator command ({COMMAND_VARIABLE})")
    probes = {"fclk": args.fclk_probe, "mclk": args.mclk_probe}
    if args.netlist and not os.path.isfile(args.netlist):
        problems.append(f"missing {args.netlist}")
    elif args.netlist:
        cells, model_problems = cell_models(args.netlist, os.path.join(args.build, "cells"), args.cells)
        problems += model_problems
        sources = [SRAM_MODEL, os.path.abspath(args.netlist)]
        if args.top:
            with open(args.netlist) as netlist:
                text = netlist.read()
            for clock, controller in CONTROLLERS.items():
                probes[clock] = probes[clock] or output_probe(text, controller)
                if not probes[clock]:
                    problems.append(f"no output of {controller} in {args.netlist}")
    else:
        cells = [os.path.abspath(name) for name in args.cells] if args.cells is not None else kit_cells()
        if not cells:
            problems.append("no cell models found")
        sources = [os.path.join(ROOT, name) for name in RTL_FILES]
    if args.top and not args.netlist:
        problems.append("--top needs --netlist")
    if problems:
        for problem in problems:
            print(problem)
        print(f"0 passed, {EXPECTED} failed")
        if args.table:
            write_table(args.table, summary({}, {}), netlist_name)
        return 1

    # The bench takes the probes as macros, from a file read just ahead of it.
    defines = os.path.join(args.build, "occ_defines.svh")
    with open(defines, "w") as header:
        if args.top:
            header.write("`define OCC_TOP\n")
            header.write(f"`define OCC_FCLK_PROBE {probes['fclk']}\n")
            header.write(f"`define OCC_MCLK_PROBE {probes['mclk']}\n")
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as listing:
        for name in cells + sources + [defines, BENCH]:
            listing.write(name + "\n")

    # run
    returncode, problem = simulate(template, file_list, TOP, "", args.build, args.timeout)
    log_name = os.path.join(args.build, "run.log")
    if returncode is None:
        print(problem)
        print(f"0 passed, {EXPECTED} failed")
        if args.table:
            write_table(args.table, summary({}, {}), netlist_name)
        return 1
    with open(log_name) as log:
        lines = log.read().splitlines()

    passed = 0
    failed = 0
    done = False
    results = {}
    pulses = {}
    for line in lines:
        match = re.match(r"RESULT (PASS|FAIL)\s+(\S+)\s*(.*)", line)
        measured = re.match(r"PULSES (capture/[fm]clk/offset\d+) (\d+) (\d+) ([\d.]+) ([\d.]+)\s*$", line)
        if match:
            results[match.group(2)] = match.group(1)
        if match and match.group(1) == "PASS":
            passed += 1
        elif match:
            failed += 1
            print(f"FAIL {match.group(2)}: {match.group(3)}")
        elif measured:
            pulses[measured.group(1)] = (int(measured.group(2)), int(measured.group(3)), float(measured.group(4)),
                                         float(measured.group(5)))
        elif line.startswith("RESULT DONE"):
            done = True

    # a run that stopped early counts its missing items as failed
    if not done or returncode != 0 or passed + failed != EXPECTED:
        print(f"simulation ended early or incomplete (exit {returncode}), see {log_name}")
        failed = EXPECTED - passed
    if args.table:
        rows = summary(results, pulses) if done and returncode == 0 else summary({}, pulses)
        write_table(args.table, rows, netlist_name)
        for line in [COLUMNS] + [table_cells(row) for row in rows]:
            print("  ".join(f"{cell:<{width}}" for cell, width in zip(line, (11, 11, 9, 12, 37, 6))).rstrip())
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
