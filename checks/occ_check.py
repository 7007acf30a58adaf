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
    args = parser.parse_args()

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
        return 1
    with open(log_name) as log:
        lines = log.read().splitlines()

    passed = 0
    failed = 0
    done = False
    for line in lines:
        match = re.match(r"RESULT (PASS|FAIL)\s+(\S+)\s*(.*)", line)
        if match and match.group(1) == "PASS":
            passed += 1
        elif match:
            failed += 1
            print(f"FAIL {match.group(2)}: {match.group(3)}")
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
