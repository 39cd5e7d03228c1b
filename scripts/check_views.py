#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

PIN_SIDES = [
    ("hub_", "west"),
    ("tunnel_", "east"),
    ("ring_in_", "north"),
    ("ring_out_", "north"),
    ("", "south"),
]

# PORTS WITHOUT TIMING ARCS
# The timing views are written in func mode. A port listed here may have no
# arc in them, and a row that no longer excuses any port fails, so the table
# stays current.
NO_ARC_REASONS = [
    ("scan_en", "held at 0 by case analysis in func mode"),
    ("test_mode", "held at 0 by case analysis in func mode"),
    ("hub_in_sop", "never read, because framing follows the header's length field"),
    ("tunnel_in_bytes*", "never read, because framing follows the header's length field"),
]
PATHS = 8


def no_arc_reasons(engines):
    unread = [("tunnel_out_credit[%d]" % path, "credit bit of path %d, which has no engine in a build of %d" % (path, engines))
              for path in range(engines, PATHS)]
    return NO_ARC_REASONS + unread


class ViewError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def side_of(x, y, box):
    left, bottom, right, top = box
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def wanted_side(name):
    return next(side for prefix, side in PIN_SIDES if name.startswith(prefix))


# DEF
def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END PINS", text, re.S | re.M)
    if not (design and units and die and pins):
        raise ViewError("%s lacks DESIGN, UNITS, DIEAREA or PINS" % path)
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())

    ports = {}
    for item in pins.group(1).split(";"):
        item = item.strip()
        if not item:
            continue
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise ViewError("unparsed pin in %s: %s" % (path, item[:60]))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item) or "+ SPECIAL" in item:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not place:
            raise ViewError("pin %s in %s is not placed" % (name.group(1), path))
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        ports[plain(name.group(1))] = side_of(x, y, box)
    if not ports:
        raise ViewError("%s has no signal pins" % path)
    return design.group(1), box, ports


# LEF
def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ViewError("%s holds %d macros, not one" % (path, len(macros)))
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError("macro %s in %s has no SIZE" % (name, path))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    width, height = float(size.group(1)), float(size.group(2))
    box = (0.0, 0.0, width, height)

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
        if not rects:
            raise ViewError("pin %s in %s has no shape" % (pin, path))
        x = sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)) + shift[0]
        y = sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)) + shift[1]
        pins[plain(pin)] = side_of(x, y, box)
    return name, (width, height), pins


# LIBERTY
TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens_of(text):
    for token in TOKENS.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_group(tokens, kind, arguments):
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    for token in tokens:
        if token == "}":
            return group
        name = token
        following = next(tokens)
        if following == ":":
            value = []
            for part in tokens:
                if part == ";":
                    break
                value.append(part.strip('"'))
            group["attributes"].setdefault(name, []).append(" ".join(value))
        elif following == "(":
            values = []
            for part in tokens:
                if part == ")":
                    break
                if part != ",":
                    values.append(part.strip('"'))
            after = next(tokens)
            if after == "{":
                group["groups"].append(parse_group(tokens, name, values))
            elif after != ";":
                raise ViewError("unparsed Liberty after %s (%s)" % (name, " ".join(values)))
        else:
            raise ViewError("unparsed Liberty at '%s %s'" % (name, following))
    raise ViewError("Liberty group %s ends early" % kind)


def read_liberty(path, design, ports):
    with open(path) as liberty:
        tokens = tokens_of(liberty.read())
    try:
        if next(tokens) != "library" or next(tokens) != "(":
            raise ViewError("%s does not begin with a library group" % path)
        name = next(tokens)
        if next(tokens) != ")" or next(tokens) != "{":
            raise ViewError("unparsed library header in %s" % path)
        library = parse_group(tokens, "library", [name])
    except StopIteration:
        raise ViewError("%s ends inside a group" % path)

    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [design]]
    if len(cells) != 1:
        raise ViewError("%s has no cell %s" % (path, design))

    def expand(name):
        name = plain(name)
        if name in ports:
            return [name]
        return [port for port in ports if port.startswith(name + "[")]

    with_arcs = set()
    arcs = 0

    def visit(group, inherited):
        nonlocal arcs
        names = inherited
        if group["kind"] in ("pin", "bus"):
            names = [port for argument in group["arguments"] for port in expand(argument)]
        for child in group["groups"]:
            if child["kind"] == "timing":
                arcs += 1
                with_arcs.update(names)
                for related in child["attributes"].get("related_pin", []):
                    for argument in related.split():
                        with_arcs.update(expand(argument))
            else:
                visit(child, names)

    visit(cells[0], [])
    return with_arcs, arcs


class Check:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def report(self, rule, passed, detail):
        print("%s  %-16s %s" % ("PASS" if passed else "FAIL", rule, detail))
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--liberty", action="append", required=True, help="timing view of one corner")
    parser.add_argument("--engines", type=int, default=5, help="engine count of the build")
    parser.add_argument("views", nargs="*", help="other view files, which must not be empty")
    arguments = parser.parse_args()

    check = Check()
    try:
        design, die, ports = read_def(arguments.def_file)
        macro, size, lef_pins = read_lef(arguments.lef)
        timing = [(path,) + read_liberty(path, design, ports) for path in arguments.liberty]
        empty = []
        for path in arguments.views:
            try:
                with open(path, "rb") as view:
                    if not view.read(1):
                        empty.append(path)
            except OSError:
                empty.append(path)
    except (ViewError, OSError) as error:
        print("check_views: FAIL, %s" % error)
        return 1

    # OUTLINE
    die_size = (die[2] - die[0], die[3] - die[1])
    same = macro == design and all(abs(a - b) < 0.0005 for a, b in zip(size, die_size))
    check.report("outline", same, "LEF %s %.3f x %.3f um, DEF %s die %.3f x %.3f um" % ((macro,) + size + (design,) + die_size))

    # PIN SIDES
    problems = []
    for name in sorted(ports):
        if name not in lef_pins:
            problems.append("%s is not in the LEF" % name)
        elif lef_pins[name] != ports[name]:
            problems.append("%s on the %s edge in the LEF, the %s in the DEF" % (name, lef_pins[name], ports[name]))
        elif ports[name] != wanted_side(name):
            problems.append("%s on the %s edge, not the %s" % (name, ports[name], wanted_side(name)))
    for name in sorted(set(lef_pins) - set(ports)):
        problems.append("%s is in the LEF only" % name)
    check.report("pin sides", not problems,
                 "%d pins of %d ports; %s" % (len(lef_pins), len(ports), "; ".join(problems[:3]) or "each on its DEF edge"))

    # TIMING ARCS
    reasons = no_arc_reasons(arguments.engines)
    excused = {}
    for name in ports:
        for pattern, reason in reasons:
            if matches(name, pattern):
                excused[name] = pattern
                break
    used = set()
    for path, with_arcs, arcs in timing:
        without = sorted(name for name in ports if name not in with_arcs)
        missing = [name for name in without if name not in excused]
        used.update(excused[name] for name in without if name in excused)
        check.report("timing arcs", not missing,
                     "%s: %d arcs, %d of %d ports with arcs, %d with a stated reason; %s" % (
                         path, arcs, len(ports) - len(without), len(ports), len(without) - len(missing),
                         ", ".join(missing[:4]) + (" and more" if len(missing) > 4 else "") if missing else "no other port without one"))
    stale = [pattern for pattern, _ in reasons if pattern not in used]
    check.report("stated reasons", not stale,
                 "%d rows; %s" % (len(reasons), ("no port needs " + ", ".join(stale)) if stale else "each excuses a port"))

    # OTHER VIEWS
    check.report("views present", not empty,
                 "%d files; %s" % (len(arguments.views), ", ".join(empty) + " missing or empty" if empty else "none empty"))

    verdict = "PASS" if not check.failures else "FAIL"
    print("check_views: %s, %d passed, %d failed, %d ports" % (verdict, check.passes, check.failures, len(ports)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
