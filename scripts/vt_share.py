#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# Fill, decap, taps and end caps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_flavors(path):
    counts = Counter()
    others = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            if PHYSICAL.match(master):
                continue
            flavor = FLAVOR.search(master)
            if flavor:
                counts[NAMES[flavor.group(1)]] += 1
            else:
                others += 1
    if not inside:
        raise SystemExit("vt_share: no COMPONENTS section in %s" % path)
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    counts, others = count_flavors(arguments.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL, no standard cells in %s" % arguments.def_file)
        return 1

    print("%-6s %8s %7s" % ("flavor", "cells", "share"))
    for name in ("RVT", "LVT", "SLVT"):
        print("%-6s %8d %6.1f%%" % (name, counts[name], 100.0 * counts[name] / total))
    print("macros and other cells not counted: %d" % others)

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("vt_share: %s, SLVT %.1f%% of %d cells, limit %.1f%%" % (verdict, share, total, arguments.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
