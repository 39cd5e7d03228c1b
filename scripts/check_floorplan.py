#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# TARGETS
# Outline of each part, die and core in microns (left, bottom, right, top).
# The five-engine one was frozen with the RTL, and the eight-engine one
# follows from the derivative's own synthesis.
OUTLINES = {
    "five": ((0.0, 0.0, 379.885, 154.354), (2.052, 2.160, 377.838, 152.280)),
    "eight": ((0.0, 0.0, 466.393, 189.184), (2.052, 2.160, 464.346, 187.110)),
}
PIN_SIDES = [
    ("hub_", "west"),
    ("tunnel_", "east"),
    ("ring_in_", "north"),
    ("ring_out_", "north"),
    ("", "south"),
]
MIDDLE_PINS = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
ROW_HEIGHT = 0.27
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_ORIENTATIONS = {"N", "FN"}
SOUTH_ORIENTATIONS = {"FS", "S"}
PIN_CHANNEL = (7.0, 9.0)
REPEATERS = re.compile(r"^(BUF|INV|HB)")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            # An included file is taken from the same folder.
            included = re.match(r"\s*include\s+(.+?)\s*$", line)
            if included:
                name = os.path.basename(re.sub(r"\$\(.*\)", "", included.group(1)))
                settings.update(read_settings(os.path.join(os.path.dirname(path), name)))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("check_floorplan: FAIL, the DEF has no %s section" % section)
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit("check_floorplan: FAIL, %s has no UNITS or DIEAREA" % path)
    design["units"] = int(units.group(1))
    design["die"] = [int(value) for value in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x)))

    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            design["components"][name] = (master, int(x), int(y), orientation)
        else:
            name, master = item.split()[1:3]
            design["components"][name] = (master, None, None, None)

    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name] = (layer.group(1) if layer else None, (int(place.group(1)), int(place.group(2))) if place else None)

    design["nets"] = {}
    design["routed_layers"] = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["routed_layers"].add(layer)
    return design


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


class Check:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def report(self, rule, passed, detail):
        print("%s  %-18s %s" % ("PASS" if passed else "FAIL", rule, detail))
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def box_text(box):
    return "(%.3f %.3f) (%.3f %.3f)" % box


def check_outline(check, design, settings, outline):
    DIE_BOX, CORE_BOX = OUTLINES[outline]
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    check.report("die", same_box(die, DIE_BOX, units),
                 "DIEAREA %s um, frozen %s" % (box_text(die), box_text(DIE_BOX)))

    rows = design["rows"]
    if not rows:
        check.report("core", False, "the DEF has no rows")
        core = die
    else:
        core = (min(row[1] for row in rows) / units,
                min(row[2] for row in rows) / units,
                max(row[1] + row[3] * row[5] for row in rows) / units,
                max(row[2] for row in rows) / units + ROW_HEIGHT)
        check.report("core", same_box(core, CORE_BOX, units),
                     "rows span %s um, frozen %s" % (box_text(core), box_text(CORE_BOX)))

    problems = []
    for name, frozen in (("DIE_AREA", DIE_BOX), ("CORE_AREA", CORE_BOX)):
        try:
            setting = tuple(float(value) for value in settings.get(name, "").split())
        except ValueError:
            setting = ()
        if len(setting) != 4 or not same_box(setting, frozen, units):
            problems.append("%s is '%s'" % (name, settings.get(name, "")))
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "CORE_MARGIN"):
        if name in settings:
            problems.append("%s is set" % name)
    check.report("floorplan setting", not problems,
                 "; ".join(problems) or "DIE_AREA and CORE_AREA hold the frozen outline")
    return core


def same_box(box, frozen, units):
    return all(round(value * units) == round(target * units) for value, target in zip(box, frozen))


def check_utilization(check, design, sizes, settings):
    units = design["units"]
    row_area = 0.0
    for site, _, _, count_x, count_y, step_x in design["rows"]:
        row_area += count_x * count_y * step_x / units * ROW_HEIGHT
    cell_area = 0.0
    for master, _, _, _ in design["components"].values():
        width, height = sizes[master]
        if height <= ROW_HEIGHT * 1.01:
            cell_area += width * height
    utilization = cell_area / row_area
    limit = float(settings["PLACE_DENSITY"])
    check.report("row utilization", utilization <= limit,
                 "%.1f%% of %.0f um2 of rows (cells %.0f um2), limit %.0f%% (PLACE_DENSITY)" % (100 * utilization, row_area, cell_area, 100 * limit))


def macro_boxes(design, sizes):
    units = design["units"]
    boxes = {}
    for name, (master, x, y, orientation) in design["components"].items():
        width, height = sizes[master]
        if height <= ROW_HEIGHT * 1.01:
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, orientation, x / units, y / units, x / units + width, y / units + height)
    return boxes


def check_keepouts(check, design, sizes, boxes, settings):
    units = design["units"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if name in boxes or x is None:
            continue
        width, height = sizes[master]
        left, bottom = x / units, y / units
        right, top = left + width, bottom + height
        for macro, (_, _, mx0, my0, mx1, my1) in boxes.items():
            if left < mx1 + halo_x - 1e-3 and right > mx0 - halo_x + 1e-3 and bottom < my1 + halo_y - 1e-3 and top > my0 - halo_y + 1e-3:
                intruders.append("%s in the keep-out of %s" % (name, macro))
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[2] < b[4] - 1e-3 and a[4] > b[2] + 1e-3 and a[3] < b[5] - 1e-3 and a[5] > b[3] + 1e-3:
                overlaps.append("%s over %s" % (first, second))
    problems = intruders + overlaps
    check.report("macro keep-outs", not problems,
                 "%d macros, %.1f x %.1f um keep-out; %s" % (len(boxes), halo_x, halo_y, "; ".join(problems[:3]) or "no cell or macro inside"))


def pin_edge_x(box):
    _, orientation, x0, _, x1, _ = box
    return x0 if orientation in ("N", "FS") else x1


def check_orientation(check, boxes, core):
    core_left, core_bottom, core_right, core_top = core
    problems = []
    for name, box in sorted(boxes.items()):
        master, orientation, x0, y0, x1, y1 = box
        north = y1 > (core_bottom + core_top) / 2
        allowed = NORTH_ORIENTATIONS if north else SOUTH_ORIENTATIONS
        if orientation not in allowed:
            problems.append("%s is %s in the %s row" % (name, orientation, "north" if north else "south"))
            continue
        pins = pin_edge_x(box)
        facing = pins == x0
        partner = False
        for other, other_box in boxes.items():
            if other == name:
                continue
            gap = pins - pin_edge_x(other_box) if facing else pin_edge_x(other_box) - pins
            overlap = min(y1, other_box[5]) - max(y0, other_box[3])
            if PIN_CHANNEL[0] <= gap <= PIN_CHANNEL[1] and overlap > 0 and (pin_edge_x(other_box) == other_box[4]) == facing:
                partner = True
        if not partner:
            problems.append("%s faces no macro across a pin channel" % name)
    edge_rows = 0
    for name, box in boxes.items():
        if abs(box[5] - core_top) < 0.5 or abs(box[3] - core_bottom) < 0.5:
            edge_rows += 1
    check.report("macro orientation", not problems,
                 "%d macros in mirrored pairs, %d against the north or south edge; %s" % (len(boxes), edge_rows, "; ".join(problems[:3]) or "pin edges face their partner"))


def check_pins(check, design, settings):
    die = design["die"]
    misplaced = []
    for name, (layer, point) in sorted(design["pins"].items()):
        if point is None:
            misplaced.append("%s is not placed" % name)
            continue
        wanted = next(side for prefix, side in PIN_SIDES if name.startswith(prefix))
        actual = side_of(point, die)
        if actual != wanted:
            misplaced.append("%s on the %s edge, not the %s" % (name, actual, wanted))
        if name in MIDDLE_PINS:
            third = (die[2] - die[0]) / 3
            if not die[0] + third <= point[0] <= die[2] - third:
                misplaced.append("%s is not in the middle third of the south edge" % name)
    check.report("pin sides", not misplaced,
                 "%d pins; %s" % (len(design["pins"]), "; ".join(misplaced[:3]) or "hub west, tunnel east, ring north, the rest south"))


def check_layers(check, design, settings):
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    allowed = SIGNAL_LAYERS
    problems = []
    if (lowest, highest) != (allowed[0], allowed[-1]):
        problems.append("the flow routes signals on %s to %s" % (lowest, highest))
    for name, (layer, _) in design["pins"].items():
        if layer not in allowed:
            problems.append("pin %s on %s" % (name, layer))
    for layer in sorted(design["routed_layers"] - set(allowed)):
        problems.append("signal wires on %s" % layer)
    check.report("routing layers", not problems,
                 "signals on %s to %s; %s" % (allowed[0], allowed[-1], "; ".join(problems[:3]) or "pins and wires keep to them"))


def check_chains(check, design, settings):
    longest = int(settings["SCAN_CHAIN_MAX"])
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in ("SI", "A"):
                loads[net].append((instance, pin))
    scan_flops = {name for name, (master, _, _, _) in components.items() if master.startswith("SDFH")}

    def next_flop(net, seen):
        for instance, pin in loads.get(net, []):
            master = components[instance][0]
            if pin == "SI" and instance in scan_flops:
                return instance
            if pin == "A" and REPEATERS.match(master) and instance not in seen:
                seen.add(instance)
                found = next_flop(pin_net.get((instance, "Y")), seen)
                if found:
                    return found
        return None

    def reaches_port(net, port, seen):
        if ("PIN", port) in [tuple(connection) for connection in design["nets"].get(net, [])]:
            return True
        for instance, pin in loads.get(net, []):
            if pin == "A" and REPEATERS.match(components[instance][0]) and instance not in seen:
                seen.add(instance)
                if reaches_port(pin_net.get((instance, "Y")), port, seen):
                    return True
        return False

    ports = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda name: int(re.search(r"\d+", name).group()))
    lengths = []
    problems = []
    stitched = set()
    for port in ports:
        index = re.search(r"\d+", port).group()
        net = pin_net.get(("PIN", port))
        flop = next_flop(net, set()) if net else None
        length = 0
        while flop and flop not in stitched:
            stitched.add(flop)
            length += 1
            out = pin_net.get((flop, "QN"))
            following = next_flop(out, set()) if out else None
            if following is None:
                if not reaches_port(out, "scan_out[%s]" % index, set()):
                    problems.append("chain %s does not end at scan_out[%s]" % (index, index))
                break
            flop = following
        lengths.append(length)
    missing = len(scan_flops - stitched)
    if missing:
        problems.append("%d scan flops on no chain" % missing)
    over = sum(1 for length in lengths if length > longest)
    if over:
        problems.append("%d chains longer than %d" % (over, longest))
    empty = sum(1 for length in lengths if length == 0)
    if empty:
        problems.append("%d chains are empty" % empty)
    needed = math.ceil(len(scan_flops) / longest) if scan_flops else 0
    if len(ports) < needed:
        problems.append("%d flops need at least %d chains" % (len(scan_flops), needed))
    check.report("scan chains", not problems,
                 "%d chains, %d to %d flops, %d scan flops, at most %d a chain; %s" % (
                     len(ports), min(lengths or [0]), max(lengths or [0]), len(scan_flops), longest, "; ".join(problems[:3]) or "every flop on one chain"))



def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="five")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(arguments.platform, "lef", "%s.lef" % macro) for macro in settings["SRAM_MACROS"].split()]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)

    check = Check()
    core = check_outline(check, design, settings, arguments.outline)
    check_utilization(check, design, sizes, settings)
    boxes = macro_boxes(design, sizes)
    check_keepouts(check, design, sizes, boxes, settings)
    check_orientation(check, boxes, core)
    check_pins(check, design, settings)
    check_layers(check, design, settings)
    check_chains(check, design, settings)
    print("%d passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
