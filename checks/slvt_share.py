#!/usr/bin/env python3
"""Share of SLVT cells among the instances of a placed or routed DEF."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0

# Fillers, decaps and taps carry no logic; they stay out of the count on both sides of the share.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def count(path):
    flavours = Counter()
    other = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] += 1
            else:
                other += 1
    return flavours, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    arguments = parser.parse_args()
    try:
        flavours, other = count(arguments.def_file)
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    total = sum(flavours.values()) + other
    if not total:
        print(f"FAIL: {arguments.def_file} has no cell instances")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"instances {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, "
          f"other {other} (macros)")
    print(f"SLVT share {share:.1f}% (limit {arguments.limit:.0f}%)")
    if share > arguments.limit:
        print("FAIL: SLVT share over the limit")
        return 1
    print("SLVT share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
