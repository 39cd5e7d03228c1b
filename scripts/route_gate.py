#!/usr/bin/env python3

import argparse
import re
import sys

SLACK_LINE = re.compile(r"^(slow|fast)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")


def read_slack(path):
    corners = {}
    with open(path) as report:
        for line in report:
            match = SLACK_LINE.match(line)
            if match:
                corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    return corners


def count_violations(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description="Stop on router violations or negative slack in the flow's final reports.")
    parser.add_argument("--clocks", required=True, help="final clock and slack report of the flow")
    parser.add_argument("--drc", required=True, action="append",
                        help="a violation report of the router, once for each detailed route")
    arguments = parser.parse_args()

    failed = False
    corners = read_slack(arguments.clocks)
    for corner in ("slow", "fast"):
        if corner not in corners:
            print("FAIL  slack %-5s no line for this corner in %s" % (corner, arguments.clocks))
            failed = True
            continue
        setup, _, hold, _ = corners[corner]
        verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print("%s  slack %-5s setup %+.1f ps, hold %+.1f ps" % (verdict, corner, setup, hold))

    for path in arguments.drc:
        violations = count_violations(path)
        verdict = "PASS" if violations == 0 else "FAIL"
        failed |= verdict == "FAIL"
        print("%s  router  %d violations in %s" % (verdict, violations, path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
