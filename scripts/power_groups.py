#!/usr/bin/env python3

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict

GROUPS = ("SRAM macros", "clock gates", "registers", "clock buffers and inverters", "combinational cells",
          "physical cells")
ENGINE = re.compile(r"g_engine\[(\d+)\]")
SHARED = 1

LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|bundle|ff|latch|ff_bank|latch_bank)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\{|\}"
    r"|\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*?)\"?\s*;")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

RULE = ("An instance named g_engine[e] counts for engine e, any other hierarchical instance or port for the "
        "shared logic. A cell without a hierarchical name follows its output nets through unnamed cells to the "
        "first registers, macros, named instances or ports on each path, and counts for engine e when all of "
        "them lie in engine e, for the shared logic otherwise.")


class InputError(Exception):
    pass


class Cell:
    def __init__(self):
        self.pins = {}
        self.register = False
        self.gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction in ("output", "inout")]

    def has_function(self):
        return any(function for _, function in self.pins.values())

    def buffer_or_inverter(self):
        inputs = [pin for pin, (direction, _) in self.pins.items() if direction == "input"]
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        expression = re.sub(r"[\s()]", "", self.pins[outputs[0]][1] or "")
        name = inputs[0]
        return expression in (name, "!" + name, name + "'")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# LIBERTY

def read_liberty(path, cells, macro):
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")

    stack = []
    cell = None
    pin_names = []
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group = match.group(1)
        token = match.group(0)
        if group:
            stack.append((group, match.group(2).strip()))
            if group == "cell":
                cell = Cell()
                cell.macro = macro
                cells[match.group(2).strip()] = cell
                found += 1
            elif group in ("pin", "bus", "bundle") and cell:
                pin_names.append(match.group(2).strip())
                cell.pins.setdefault(pin_names[-1], (None, None))
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and cell:
                cell.register = True
        elif token == "{":
            stack.append(("", ""))
        elif token == "}":
            if not stack:
                raise InputError("unbalanced braces in %s" % path)
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus", "bundle") and cell:
                pin_names.pop()
        elif cell:
            attribute, value = match.group(3), match.group(4).strip()
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif pin_names and pin_names[-1] in cell.pins:
                direction, function = cell.pins[pin_names[-1]]
                if attribute == "direction":
                    direction = value
                else:
                    function = value
                cell.pins[pin_names[-1]] = (direction, function)

    if stack:
        raise InputError("unbalanced braces in %s" % path)
    if not found:
        raise InputError("no cell in %s" % path)


# DEF

def read_def(path):
    components = {}
    nets = []
    clock_nets = set()
    section = None
    header = False
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                if not text.startswith("-"):
                    continue
                fields = text.split()
                if len(fields) < 3:
                    raise InputError("%s line %d: cannot parse component '%s'" % (path, number, text[:80]))
                components[unescape(fields[1])] = fields[2]
                continue

            if text.startswith("- "):
                header = True
                nets.append([])
                name_and_rest = text[2:].split(None, 1)
                text = name_and_rest[1] if len(name_and_rest) > 1 else ""
            elif not (header and text.startswith("(")):
                header = False
            if "USE CLOCK" in text and nets:
                clock_nets.add(len(nets) - 1)
            if header:
                connections = text.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(connections):
                    nets[-1].append((unescape(instance), pin))
                if "+" in text or text.endswith(";"):
                    header = False

    if not components:
        raise InputError("no COMPONENTS section in %s" % path)
    if not nets:
        raise InputError("no NETS section in %s" % path)
    return components, nets, clock_nets


# POWER TABLE

def read_instances(path):
    rows = []
    with open_text(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if not header:
            raise InputError("%s is empty" % path)
        missing = [column for column in ("instance", "cell", "total_w") if column not in header]
        if missing:
            raise InputError("%s has no column %s" % (path, ", ".join(missing)))
        columns = [header.index(column) for column in ("instance", "cell", "total_w")]
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            try:
                instance, cell, total = (fields[index] for index in columns)
                rows.append((instance, cell, float(total)))
            except (IndexError, ValueError):
                raise InputError("%s line %d: cannot parse '%s'" % (path, number, "\t".join(fields)[:80]))
    if not rows:
        raise InputError("no instances in %s" % path)
    return rows


# UNITS

def assign_units(components, nets, cells):
    pins_of = defaultdict(list)
    for index, net in enumerate(nets):
        for instance, pin in net:
            if instance != "PIN":
                pins_of[instance].append((pin, index))

    def named(instance):
        cell = cells.get(components.get(instance))
        return "." in instance or "/" in instance or (cell is not None and (cell.register or cell.macro))

    def own_mask(instance):
        engine = ENGINE.match(instance)
        return 2 << int(engine.group(1)) if engine else SHARED

    def loads(instance):
        cell = cells.get(components[instance])
        outputs = set(cell.outputs()) if cell else set()
        for pin, index in pins_of[instance]:
            if pin in outputs:
                for load, load_pin in nets[index]:
                    if load != instance or load_pin != pin:
                        yield load

    # Depth-first walk with a memo gives the same set of first named loads as a breadth-first one, in one
    # pass over the netlist. A combinational loop through unnamed cells adds nothing on its back edge.
    masks = {}
    unreached = 0
    for start in components:
        if start in masks or named(start):
            continue
        masks[start] = 0
        stack = [(start, loads(start))]
        while stack:
            instance, pending = stack[-1]
            for load in pending:
                if load == "PIN":
                    masks[instance] |= SHARED
                elif load not in components:
                    continue
                elif named(load):
                    masks[instance] |= own_mask(load)
                elif load in masks:
                    masks[instance] |= masks[load]
                else:
                    masks[load] = 0
                    stack.append((load, loads(load)))
                    break
            else:
                stack.pop()
                if stack:
                    masks[stack[-1][0]] |= masks[instance]

    units = {}
    for instance in components:
        mask = masks[instance] if instance in masks else own_mask(instance)
        if instance in masks and mask == 0 and pins_of[instance]:
            unreached += 1
        units[instance] = mask.bit_length() - 2 if mask & (mask - 1) == 0 and mask > SHARED else None
    return units, pins_of, unreached


# GROUPS

def classify(instance, cell_name, cells, pins_of, clock_nets):
    cell = cells.get(cell_name)
    connected = bool(pins_of.get(instance))
    if cell is None:
        if connected:
            raise InputError("cell %s of %s is in no Liberty file" % (cell_name, instance))
        return "physical cells"
    if cell.macro:
        return "SRAM macros"
    if cell.gate:
        return "clock gates"
    if cell.register:
        return "registers"
    if cell.buffer_or_inverter():
        output = cell.outputs()[0]
        if any(pin == output and index in clock_nets for pin, index in pins_of.get(instance, [])):
            return "clock buffers and inverters"
    if cell.has_function():
        return "combinational cells"
    if not connected:
        return "physical cells"
    raise InputError("cell %s of %s fits no group" % (cell_name, instance))


def main():
    parser = argparse.ArgumentParser(
        description="Power of the routed block by cell group and by unit, from the sign-off power run. "
                    "Groups are taken from Liberty: macros, integrated clock gates, cells with an ff or latch, "
                    "buffers and inverters that drive a clock net, the other cells with a function, and physical "
                    "cells that have neither a Liberty function nor a signal net. " + RULE)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="+", action="extend", required=True, help="SRAM macro Liberty files")
    parser.add_argument("--limit-mw", type=float, help="largest total power, mW")
    parser.add_argument("instances", nargs="?", help="instances.tsv of the power run")
    arguments = parser.parse_args()

    # A list option swallows the table that follows it on the command line, so the table is taken back from
    # the end of that list.
    if arguments.instances is None:
        for paths in (arguments.macro_liberty, arguments.liberty):
            if len(paths) > 1 and paths[-1] == sys.argv[-1]:
                arguments.instances = paths.pop()
                break
        else:
            parser.error("the power table instances.tsv is missing")

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells, False)
        for path in arguments.macro_liberty:
            read_liberty(path, cells, True)
        rows = read_instances(arguments.instances)
        components, nets, clock_nets = read_def(arguments.def_file)
        units, pins_of, unreached = assign_units(components, nets, cells)

        counts = defaultdict(int)
        power = defaultdict(float)
        seen = set()
        for instance, cell_name, total_w in rows:
            if instance in seen:
                raise InputError("instance %s is listed twice" % instance)
            seen.add(instance)
            if instance not in components:
                raise InputError("instance %s is not in the DEF" % instance)
            if components[instance] != cell_name:
                raise InputError("instance %s is %s in the DEF and %s in %s" % (
                    instance, components[instance], cell_name, arguments.instances))
            group = classify(instance, cell_name, cells, pins_of, clock_nets)
            unit = units[instance]
            counts[group, unit] += 1
            power[group, unit] += 1000.0 * total_w
    except (InputError, OSError, EOFError, UnicodeDecodeError) as error:
        print("power_groups: FAIL, %s" % error)
        return 1

    engines = sorted({unit for _, unit in counts if unit is not None})
    columns = [("engine %d" % engine, engine) for engine in engines] + [("shared", None)]

    # TABLE
    print("%-28s" % "group" + "".join("%18s" % name for name, _ in columns) + "%18s" % "total")
    print("%-28s" % "" + "%8s %9s" % ("count", "mW") * (len(columns) + 1))
    for group in GROUPS:
        if not any(key[0] == group for key in counts):
            continue
        line = "%-28s" % group
        for _, unit in columns:
            line += "%8d %9.3f" % (counts[group, unit], power[group, unit])
        line += "%8d %9.3f" % (sum(counts[group, unit] for _, unit in columns),
                               sum(power[group, unit] for _, unit in columns))
        print(line)
    line = "%-28s" % "total"
    for _, unit in columns:
        line += "%8d %9.3f" % (sum(counts[group, unit] for group in GROUPS), sum(power[group, unit] for group in GROUPS))
    total_count = sum(counts.values())
    total_mw = sum(power.values())
    print(line + "%8d %9.3f" % (total_count, total_mw))
    print("units: " + RULE)
    if unreached:
        print("cells whose outputs reach no named instance or port, counted as shared: %d" % unreached)

    if arguments.limit_mw is None:
        print("power_groups: PASS, %d instances, total %.3f mW, no limit given" % (total_count, total_mw))
        return 0
    verdict = "PASS" if total_mw <= arguments.limit_mw else "FAIL"
    print("power_groups: %s, %d instances, total %.3f mW, limit %.3f mW" % (
        verdict, total_count, total_mw, arguments.limit_mw))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
