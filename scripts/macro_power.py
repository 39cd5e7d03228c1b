#!/usr/bin/env python3

import argparse
import csv
import sys
import tomllib


def read_top_up(path):
    with open(path, "rb") as config:
        settings = tomllib.load(config)
    return settings.get("power", {}).get("macro_mw", {})


def main():
    parser = argparse.ArgumentParser(description="Power of each macro instance in the IR run, against the specification's figure.")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--instances", required=True, help="power of each instance from the sign-off power run")
    parser.add_argument("figures", nargs="+", metavar="MACRO=MW", help="specified power of a macro at full access")
    arguments = parser.parse_args()

    specified = {}
    for figure in arguments.figures:
        name, _, value = figure.partition("=")
        specified[name] = float(value)
    top_up = read_top_up(arguments.config)

    rows = []
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in specified:
                liberty_mw = 1000.0 * float(row["total_w"])
                rows.append((row["instance"], row["cell"], liberty_mw, liberty_mw + top_up.get(row["cell"], 0.0)))

    failed = False
    print("%-42s %-16s %8s %8s %8s" % ("instance", "macro", "Liberty", "IR run", "spec"))
    for instance, cell, liberty_mw, counted_mw in sorted(rows):
        below = counted_mw < specified[cell]
        failed |= below
        print("%-42s %-16s %8.3f %8.3f %8.3f%s" % (instance, cell, liberty_mw, counted_mw, specified[cell], "  below" if below else ""))

    for cell in specified:
        count = sum(1 for row in rows if row[1] == cell)
        total = sum(row[3] for row in rows if row[1] == cell)
        print("%s: %d instances, %.2f mW in the IR run, top-up %.3f mW each" % (cell, count, total, top_up.get(cell, 0.0)))
        if count == 0:
            print("macro_power: no instance of %s in %s" % (cell, arguments.instances))
            failed = True

    print("macro_power: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
