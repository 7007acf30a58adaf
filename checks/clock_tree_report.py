#!/usr/bin/env python3
"""Skew, insertion delay and capture against functional latency of the built clock trees."""

import argparse
import csv
import sys
from pathlib import Path

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
CAPTURE_LIMIT_PS = 25.0

# The skew and insertion limits bind the two fast clocks from their pins through the OCCs to every register and
# SRAM clock pin behind them. The OCC's own control registers stand ahead of its gate, on the pin's net, and are
# counted apart. The capture limit binds every sink, whichever clock reaches it in capture.
FAST_CLOCKS = ("fclk", "mclk")


def read_table(path):
    """{sink: (clock, kind, latency)}, the latency midway between early and late arrival, from the clock's port."""
    sinks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = {"clock", "sink", "kind", "early_ps", "late_ps"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise ValueError(f"{path}: header lacks {sorted(wanted - set(reader.fieldnames or []))}")
        for line, row in enumerate(reader, start=2):
            try:
                early = float(row["early_ps"])
                late = float(row["late_ps"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: arrival is not a number") from None
            if not early <= late:
                raise ValueError(f"{path}:{line}: early arrival {early} after late {late}")
            if row["sink"] in sinks:
                raise ValueError(f"{path}:{line}: {row['sink']} listed twice")
            sinks[row["sink"]] = (row["clock"], row["kind"], (early + late) / 2)
    ports = {clock: latency for clock, kind, latency in sinks.values() if kind == "port"}
    sinks = {sink: entry for sink, entry in sinks.items() if entry[1] != "port"}
    if not sinks:
        raise ValueError(f"{path}: no sinks")
    unrooted = sorted({clock for clock, kind, latency in sinks.values()} - set(ports))
    if unrooted:
        raise ValueError(f"{path}: no port arrival for {', '.join(unrooted)}")
    return {sink: (clock, kind, latency - ports[clock]) for sink, (clock, kind, latency) in sinks.items()}


def by_clock(sinks):
    clocks = {}
    for sink, (clock, kind, latency) in sinks.items():
        clocks.setdefault(clock, []).append((latency, sink, kind))
    return clocks


def judge(folder, corners):
    failures = []
    rows = []
    for corner in corners:
        functional = read_table(folder / f"latency_func_{corner}.tsv")
        capture = read_table(folder / f"latency_capture_{corner}.tsv")
        clocks = by_clock(functional)
        for clock in FAST_CLOCKS:
            if clock not in clocks:
                failures.append(f"{corner}: {clock} reaches no sink")
                continue
        for clock, entries in sorted(clocks.items()):
            ahead = [entry for entry in entries if entry[2] == "occ"]
            entries = sorted(entry for entry in entries if entry[2] != "occ")
            if ahead:
                print(f"{corner}: {clock} OCC control registers ahead of the gate: {len(ahead)}, "
                      f"{min(ahead)[0]:.1f} to {max(ahead)[0]:.1f} ps")
            earliest, latest = entries[0], entries[-1]
            skew = latest[0] - earliest[0]
            macros = [entry for entry in entries if entry[2] == "macro"]
            rows.append((corner, clock, len(entries), len(macros), earliest[0], latest[0], skew, latest[1]))
            if clock in FAST_CLOCKS:
                if skew > SKEW_LIMIT_PS:
                    failures.append(f"{corner}: {clock} skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} "
                                    f"({earliest[1]} to {latest[1]})")
                if latest[0] > INSERTION_LIMIT_PS:
                    failures.append(f"{corner}: {clock} insertion {latest[0]:.1f} ps over "
                                    f"{INSERTION_LIMIT_PS:.0f} at {latest[1]}")

        # capture against functional, sink by sink
        missing = sorted(set(functional) ^ set(capture))
        if missing:
            failures.append(f"{corner}: {len(missing)} sinks clocked in one mode only, first {missing[0]}")
        worst = max(((abs(capture[sink][2] - functional[sink][2]), sink) for sink in functional if sink in capture),
                    default=(0.0, ""))
        print(f"{corner}: capture against functional latency, largest difference {worst[0]:.1f} ps at {worst[1]}")
        for clock in sorted({entry[0] for entry in capture.values()}):
            differences = [abs(capture[sink][2] - functional[sink][2])
                           for sink in capture if capture[sink][0] == clock and sink in functional]
            if differences:
                print(f"  sinks on {clock} in capture: {len(differences)}, largest difference "
                      f"{max(differences):.1f} ps")
        if worst[0] > CAPTURE_LIMIT_PS:
            failures.append(f"{corner}: capture latency {worst[0]:.1f} ps from functional at {worst[1]}")

    print(f"{'corner':6} {'clock':5} {'sinks':>6} {'SRAMs':>5} {'earliest':>9} {'latest':>9} {'skew':>7}  latest sink")
    for corner, clock, count, macros, earliest, latest, skew, sink in rows:
        print(f"{corner:6} {clock:5} {count:6d} {macros:5d} {earliest:9.1f} {latest:9.1f} {skew:7.1f}  {sink}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of latency_MODE_CORNER.tsv tables")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    arguments = parser.parse_args()
    try:
        failures = judge(arguments.folder, arguments.corners)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print("clock trees: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
