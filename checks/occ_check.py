#!/usr/bin/env python3
"""Capture pulses of the on-chip clock controllers in zero-delay simulation, on the RTL or a netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "occ_check_tb.sv")
OFFSETS = 64
EXPECTED = 2 + 2 * OFFSETS

RTL_FILES = ["rtl/ilc_sync.sv", "rtl/ilc_clock_gate.sv", "rtl/ilc_clock_mux.sv", "rtl/ilc_occ.sv"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"


def kit_cells():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, KIT_CELLS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="netlist file (repeatable)")
    parser.add_argument("--cells", action="append", default=None,
                        help="cell model file (repeatable; default: the kit's sequential and logic models)")
    parser.add_argument("--top", action="store_true", help="the netlist holds the whole block")
    parser.add_argument("--fclk-probe", default="dut.u_fclk_occ.clk_out", help="fclk controller output with --top")
    parser.add_argument("--mclk-probe", default="dut.u_mclk_occ.clk_out", help="mclk controller output with --top")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "occ_check"), help="build folder")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    cells = [os.path.abspath(name) for name in args.cells] if args.cells is not None else kit_cells()
    if not cells:
        print("no cell models found")
        print(f"0 passed, {EXPECTED} failed")
        return 1
    if args.netlist:
        sources = cells + [os.path.abspath(name) for name in args.netlist]
    else:
        sources = cells + [os.path.join(ROOT, name) for name in RTL_FILES]

    # build
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/10fs", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "occ_check_tb", "--Mdir", os.path.join(args.build, "obj"), "-o", "occ_check"]
    if args.top:
        command += ["-DOCC_TOP", f"-DOCC_FCLK_PROBE={args.fclk_probe}", f"-DOCC_MCLK_PROBE={args.mclk_probe}"]
    command += sources + [BENCH]
    with open(os.path.join(args.build, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.build)
    if built.returncode != 0:
        print(f"build failed, see {args.build}/build.log")
        print(f"0 passed, {EXPECTED} failed")
        return 1

    # run from a random start state
    binary = os.path.join(args.build, "obj", "occ_check")
    run = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True, cwd=args.build)
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(run.stdout)
        log.write(run.stderr)

    passed = 0
    failed = 0
    done = False
    for line in run.stdout.splitlines():
        match = re.match(r"RESULT (PASS|FAIL)\s+(\S+)\s*(.*)", line)
        if match:
            if match.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
                print(f"FAIL {match.group(2)}: {match.group(3)}")
        elif line.startswith("RESULT DONE"):
            done = True

    # a run that stopped early counts its missing items as failed
    if not done or run.returncode != 0 or passed + failed != EXPECTED:
        print(f"simulation ended early or incomplete (exit {run.returncode}), see {args.build}/run.log")
        failed = EXPECTED - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
