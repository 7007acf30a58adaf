#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist at once and compare each chain's output with its length."""

import argparse
import os
import re
import sys

from simulation import COMMAND_VARIABLE, TIMEOUT, cell_models, simulate, simulator_template

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "scan_flush_tb.sv")
TOP = "scan_flush_tb"
CHAINS = 16
PATTERN_CYCLES = 192
SRAM_MODEL = os.path.join(ROOT, "sim", "fakeregfile_128x64.sv")


def read_chains(name):
    lengths = {}
    with open(name) as chains:
        for line in chains:
            match = re.match(r"chain\s+(\d+)\s+(?:[a-z]\w*\s+)?(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def bit(value, inverted):
    return "1" if (value == "1") != inverted else "0"


def measured_length(inputs, outputs, longest):
    """The smallest shift depth that explains every output from the first known one on, or None."""
    straight = "".join(bit(value, False) for value in inputs)
    inverted = "".join(bit(value, True) for value in inputs)
    for depth in range(1, longest + 1):
        expected = (inverted if depth % 2 == 1 else straight)[:len(inputs) - depth + 1]
        if outputs[depth - 1:] == expected:
            return depth
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "global.v"),
                        help="netlist with stitched chains (default: the globally placed one)")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "flow", "scan_chains.txt"),
                        help="chain list written by the stitching step")
    parser.add_argument("--cells", action="append", default=None,
                        help="cell model file (repeatable; default: the kit's models and renamed copies)")
    parser.add_argument("--simulator", help=f"command template (default: {COMMAND_VARIABLE} in tools/tools.mk)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_flush"), help="build folder")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds the simulation may take")
    args = parser.parse_args()

    # inputs
    problems = []
    template = simulator_template(args.simulator)
    if not template:
        problems.append(f"no simulator command ({COMMAND_VARIABLE})")
    for name in (args.netlist, args.chains):
        if not os.path.isfile(name):
            problems.append(f"missing {name}")
    lengths = read_chains(args.chains) if os.path.isfile(args.chains) else {}
    if os.path.isfile(args.chains) and sorted(lengths) != list(range(CHAINS)):
        problems.append(f"{args.chains} lists chains {sorted(lengths)}, not 0..{CHAINS - 1}")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    models = []
    if not problems:
        models, model_problems = cell_models(args.netlist, os.path.join(args.build, "cells"), args.cells)
        problems += model_problems
    if problems:
        for problem in problems:
            print(problem)
        print(f"0 passed, {CHAINS} failed")
        return 1

    # run long enough for the whole pattern to leave the longest chain
    cycles = max(lengths.values()) + PATTERN_CYCLES + 16
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as listing:
        for name in [BENCH] + models + [SRAM_MODEL, os.path.abspath(args.netlist)]:
            listing.write(name + "\n")
    returncode, problem = simulate(template, file_list, TOP, f"+cycles={cycles}", args.build, args.timeout)
    log_name = os.path.join(args.build, "run.log")
    if returncode is None:
        print(problem)
        print(f"0 passed, {CHAINS} failed")
        return 1

    # per chain: its bit of scan_in and scan_out, cycle by cycle (bit 0 is the last character)
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    done = False
    with open(log_name) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xz]{16}) ([01xzXZ]{16})\s*$", line)
            if match:
                for chain in range(CHAINS):
                    inputs[chain].append(match.group(2)[CHAINS - 1 - chain])
                    outputs[chain].append(match.group(3)[CHAINS - 1 - chain].lower())
            elif line.startswith("SHIFT DONE"):
                done = True
    if not done or returncode != 0 or len(inputs[0]) != cycles:
        print(f"simulation ended early (exit {returncode}, {len(inputs[0])} of {cycles} cycles), see {log_name}")
        print(f"0 passed, {CHAINS} failed")
        return 1

    # A chain of n flops gives back the bit shifted in n - 1 cycles earlier, inverted when n is odd, because
    # every scan flop has only an inverted output.
    passed = 0
    failed = 0
    print("chain  length  measured  unknown  mismatches  result")
    for chain in range(CHAINS):
        length = lengths[chain]
        applied = "".join(inputs[chain])
        seen = "".join(outputs[chain])
        expected = "".join(bit(value, length % 2 == 1) for value in applied[:cycles - length + 1])
        compared = seen[length - 1:]
        unknown = sum(1 for value in compared if value not in "01")
        mismatches = sum(1 for got, want in zip(compared, expected) if got != want)
        measured = measured_length(applied, seen, cycles - PATTERN_CYCLES)
        good = mismatches == 0 and measured == length
        passed += good
        failed += not good
        print(f"{chain:5d}  {length:6d}  {measured if measured else '-':>8}  {unknown:7d}  {mismatches:10d}  "
              f"{'pass' if good else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
