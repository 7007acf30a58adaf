#!/usr/bin/env python3
"""Four-state simulation from reset: no control output of the block may be unknown once the resets are released."""

import argparse
import json
import os
import re
import sys

from simulation import COMMAND_VARIABLE, TIMEOUT, cell_models, kit_cells, simulate, simulator_template

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "four_state_tb.sv")
TOP = "four_state_tb"
EXPECTED = 50
SRAM_MODEL = "sim/fakeregfile_128x64.sv"


def design_files(source):
    with open(os.path.join(source, "design.json")) as design:
        files = json.load(design)["files"]
    return [os.path.join(source, name) for name in [SRAM_MODEL] + files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=ROOT,
                        help="folder with design.json and the RTL it lists (default: this repository)")
    parser.add_argument("--netlist", help="a netlist of the block instead of the RTL")
    parser.add_argument("--cells", action="append", default=None,
                        help="cell model file (repeatable; default: the kit's models, renamed copies added for a netlist)")
    parser.add_argument("--simulator", help=f"command template (default: {COMMAND_VARIABLE} in tools/tools.mk)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "four_state"), help="build folder")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds the simulation may take")
    args = parser.parse_args()

    # inputs
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    problems = []
    template = simulator_template(args.simulator)
    if not template:
        problems.append(f"no simulator command ({COMMAND_VARIABLE})")
    if args.netlist and not os.path.isfile(args.netlist):
        problems.append(f"missing {args.netlist}")
    elif args.netlist:
        cells, model_problems = cell_models(args.netlist, os.path.join(args.build, "cells"), args.cells)
        problems += model_problems
        sources = [os.path.join(ROOT, SRAM_MODEL), os.path.abspath(args.netlist)]
    else:
        cells = [os.path.abspath(name) for name in args.cells] if args.cells is not None else kit_cells()
        if not cells:
            problems.append("no cell models found")
        sources = design_files(os.path.abspath(args.source))
    if problems:
        for problem in problems:
            print(problem)
        print(f"0 passed, {EXPECTED} failed")
        return 1

    # file list
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as listing:
        for name in [BENCH] + cells + sources:
            listing.write(name + "\n")

    # run
    returncode, problem = simulate(template, file_list, TOP, "", args.build, args.timeout)
    log_name = os.path.join(args.build, "run.log")
    if returncode is None:
        print(problem)
        print(f"0 passed, {EXPECTED} failed")
        return 1
    with open(log_name) as log:
        lines = log.read().splitlines()

    passed = 0
    failed = 0
    done = False
    for line in lines:
        match = re.match(r"RESULT (PASS|FAIL|NOTE)\s+(\S+)\s*(.*)", line)
        if match and match.group(1) == "PASS":
            passed += 1
        elif match and match.group(1) == "FAIL":
            failed += 1
            print(f"unknown: {match.group(2)} {match.group(3)}" if match.group(2) != "traffic"
                  else f"FAIL traffic: {match.group(3)}")
        elif match:
            print(f"{match.group(2)} {match.group(3)}")
        elif line.startswith("RESULT DONE"):
            done = True

    # a run that stopped early counts its missing items as failed
    if not done or returncode != 0 or passed + failed != EXPECTED:
        print(f"simulation ended early or incomplete (exit {returncode}), see {log_name}")
        failed = EXPECTED - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
