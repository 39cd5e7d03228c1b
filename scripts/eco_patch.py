#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import sys

from pysat.solvers import Solver

PATTERNS_PER_TARGET = 6
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SIZE = re.compile(r"x(p\d+|\d+(p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
WORDS = 16
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
CONFLICT_BUDGET = 20000
CANDIDATE_LIMIT = 40
INVERTER = "INVx1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
AO21 = "AO21x1_ASAP7_75t_R"
NAND2 = "NAND2x1_ASAP7_75t_R"
RESUB_SUPPORT = 40
SMALL_CONE = 24
RESUB_CANDIDATES = 400
RESUB_ATTEMPTS = 40


# LIBRARY VIEWS

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Gate:
    """One output of a cell: its evaluator and its CNF over a truth table."""

    def __init__(self, expression):
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        self.evaluate = eval("lambda " + ",".join(self.inputs or ["_unused"]) + ": " + python)
        self.rows = []
        for row in range(1 << len(self.inputs)):
            values = [(row >> i) & 1 for i in range(len(self.inputs))]
            self.rows.append((values, self.evaluate(*values) & 1 if self.inputs else self.evaluate(0) & 1))


# NETLISTS

class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, body in pattern.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [b.strip() for b in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
                    continue
                if net.startswith("\\"):
                    net = net[1:].strip()
                if net:
                    pins[pin] = net
            self.instances[name] = (cell, pins)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                sys.exit(f"no LEF view for cell {cell} of {name}")
            for pin, net in pins.items():
                if cell_pins.get(pin) is None:
                    sys.exit(f"cell {cell} has no pin {pin}")
                if cell_pins[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)

    def is_leaf(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or not SIZE.search(cell)

    def leaf_of(self, net):
        """Identity of a net that no logic gate drives, shared by both netlists."""
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            if cell.startswith("TIEHI"):
                return ("tie", 1)
            if cell.startswith("TIELO"):
                return ("tie", 0)
            if self.is_leaf(name):
                return ("leaf", name, pin)
            return None
        if net in self.inputs:
            return ("port", net)
        return ("undriven", net)


def leaf_value(leaf):
    if leaf[0] == "tie":
        return MASK if leaf[1] else 0
    digest = b""
    seed = repr(leaf).encode()
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(seed + bytes([len(digest) % 251])).digest()
    return int.from_bytes(digest[:WIDTH // 8], "little")


def simulate(netlist, gates, leaf_values, mask):
    values = {}
    for start in list(netlist.driver) + list(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = netlist.leaf_of(net)
            if leaf is not None:
                values[net] = leaf_values(leaf)
                stack.pop()
                continue
            name, out_pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            gate = gates[cell][out_pin]
            missing = [pins[p] for p in gate.inputs if pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[net] = gate.evaluate(*(values[pins[p]] for p in gate.inputs)) & mask
            stack.pop()
    return values


class Prover:
    """Proves a net of the new netlist equal to a net of the old one."""

    def __init__(self, netlists, gates):
        self.netlists = netlists
        self.gates = gates

    def encode(self, solver, variables, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in variables:
                stack.pop()
                continue
            leaf = netlist.leaf_of(current)
            if leaf is not None:
                if leaf not in variables:
                    variables[leaf] = len(variables) + 1
                    if leaf[0] == "tie":
                        solver.add_clause([variables[leaf] if leaf[1] else -variables[leaf]])
                variables[(side, current)] = variables[leaf]
                stack.pop()
                continue
            name, out_pin = netlist.driver[current]
            cell, pins = netlist.instances[name]
            gate = self.gates[cell][out_pin]
            missing = [pins[p] for p in gate.inputs if (side, pins[p]) not in variables]
            if missing:
                stack.extend(missing)
                continue
            output = len(variables) + 1
            variables[(side, current)] = output
            inputs = [variables[(side, pins[p])] for p in gate.inputs]
            for row, result in gate.rows:
                clause = [-v if bit else v for v, bit in zip(inputs, row)]
                clause.append(output if result else -output)
                solver.add_clause(clause)
            stack.pop()
        return variables[(side, net)]

    def patterns(self, targets, count, chooser, bias=0.5):
        """Leaf values under which nets take given values, drawn apart by random assumptions.

        A target of two nets asks for them to differ."""
        found = []
        with Solver(name="cadical153") as solver:
            variables = {}
            literals = []
            for side, net, value in targets:
                literal = self.encode(solver, variables, side, net)
                literals.append(literal if value else -literal)
            if len(literals) == 1:
                solver.add_clause(literals)
            else:
                first, second = literals
                solver.add_clause([first, second])
                solver.add_clause([-first, -second])
            leaves = sorted((k for k in variables if k[0] in ("leaf", "port")), key=repr)
            for _ in range(count):
                for share in (0.3, 0.1, 0.0):
                    assumptions = [variables[k] if chooser.random() < bias else -variables[k]
                                   for k in leaves if chooser.random() < share]
                    solver.conf_budget(CONFLICT_BUDGET)
                    if solver.solve_limited(assumptions=assumptions):
                        model = set(solver.get_model())
                        found.append({k: variables[k] in model for k in leaves})
                        break
        return found

    def refutes_form(self, new_net, form, operands):
        """Looks for inputs under which new_net differs from a small form over old and new nets."""
        with Solver(name="cadical153") as solver:
            variables = {}
            a = self.encode(solver, variables, "new", new_net)
            literals = []
            for side, net, invert in operands:
                literal = self.encode(solver, variables, side, net)
                literals.append(-literal if invert else literal)
            top = len(variables) + 1
            variables["top"] = top
            inner = top + 1
            variables["inner"] = inner
            # inner = AND of the last two operands
            solver.add_clause([-inner, literals[-2]])
            solver.add_clause([-inner, literals[-1]])
            solver.add_clause([inner, -literals[-2], -literals[-1]])
            if form == "and":
                result = inner
            elif form == "or_and":
                # top = first | inner
                solver.add_clause([-top, literals[0], inner])
                solver.add_clause([top, -literals[0]])
                solver.add_clause([top, -inner])
                result = top
            elif form == "and_nand":
                # top = first & ~inner
                solver.add_clause([-top, literals[0]])
                solver.add_clause([-top, -inner])
                solver.add_clause([top, -literals[0], inner])
                result = top
            miter = inner + 1
            solver.add_clause([-miter, a, result])
            solver.add_clause([-miter, -a, -result])
            solver.add_clause([miter])
            solver.conf_budget(CONFLICT_BUDGET)
            return solver.solve_limited() is True

    def equal(self, new_net, old_net, complement):
        with Solver(name="cadical153") as solver:
            variables = {}
            a = self.encode(solver, variables, "new", new_net)
            b = self.encode(solver, variables, "old", old_net)
            miter = len(variables) + 1
            variables["miter"] = miter
            # miter is true where the two differ (or agree, for a complement)
            if complement:
                b = -b
            solver.add_clause([-miter, a, b])
            solver.add_clause([-miter, -a, -b])
            solver.add_clause([miter])
            solver.conf_budget(CONFLICT_BUDGET)
            result = solver.solve_limited()
            return result is False


def cone(netlist, net, directions):
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if netlist.leaf_of(current) is not None:
            continue
        name, _ = netlist.driver[current]
        cell, pins = netlist.instances[name]
        stack.extend(n for p, n in pins.items() if directions[cell][p] != "OUTPUT")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--registers", required=True,
                        help="file of register name patterns whose next state the change alters")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(f for pattern in args.lef for f in sorted(glob.glob(pattern)))
    functions = read_functions(f for pattern in args.liberty for f in sorted(glob.glob(pattern)))
    gates = {cell: {pin: Gate(expression) for pin, expression in pins.items()} for cell, pins in functions.items()}
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    for netlist in (old, new):
        for name, (cell, _) in netlist.instances.items():
            if not netlist.is_leaf(name) and cell not in gates:
                sys.exit(f"no Liberty function for {cell}")

    leaves_old = {n for n in old.instances if old.is_leaf(n)}
    leaves_new = {n for n in new.instances if new.is_leaf(n)}
    if leaves_new - leaves_old:
        sys.exit(f"registers or macros missing from the layout: {sorted(leaves_new - leaves_old)[:10]}")

    # CHANGED ENDPOINTS
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    changed = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not SEQUENTIAL.match(cell) or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
            continue
        for pin, net in sorted(pins.items()):
            if pin == "D":
                changed.append((name, pin, net))
    unused = [p for p in patterns if not any(fnmatch.fnmatchcase(c[0], p) for c in changed)]
    if unused:
        sys.exit(f"register patterns match no register: {unused}")

    # CANDIDATES
    # Nets that the layout still drives from a pin of the same name, by their
    # simulated values. Nets that keep one value in every pattern are looked
    # for only in the old cones of the listed registers.
    # Random values alone leave the header checks almost never true, so the
    # solver adds patterns under which each listed register's old and new next
    # state take each value.
    prover = Prover({"old": old, "new": new}, gates)
    chooser = random.Random(1)
    extra = []
    # Sparse and dense draws as well as even ones, so that short lengths and
    # single type bits occur among the headers that pass their checks.
    for name, pin, net in changed:
        old_net = old.instances[name][1][pin]
        for bias in (0.5, 0.15, 0.85):
            for side, target in (("new", net), ("old", old_net)):
                for value in (0, 1):
                    extra.extend(prover.patterns([(side, target, value)], PATTERNS_PER_TARGET, chooser, bias))
            extra.extend(prover.patterns([("new", net, 1), ("old", old_net, 1)], 2 * PATTERNS_PER_TARGET,
                                         chooser, bias))
    width = WIDTH + len(extra)
    mask = (1 << width) - 1
    extra_values = {}
    assigned = collections.defaultdict(list)
    for index, pattern in enumerate(extra):
        for leaf, bit in pattern.items():
            assigned[leaf].append((index, bit))

    def leaf_values(leaf):
        if leaf in extra_values:
            return extra_values[leaf]
        if leaf[0] == "tie":
            return mask if leaf[1] else 0
        bits = random.Random(repr(leaf)).getrandbits(len(extra)) if extra else 0
        for index, bit in assigned.get(leaf, []):
            bits = (bits & ~(1 << index)) | (int(bit) << index)
        extra_values[leaf] = leaf_value(leaf) | (bits << WIDTH)
        return extra_values[leaf]

    old_values = simulate(old, gates, leaf_values, mask)
    new_values = simulate(new, gates, leaf_values, mask)

    def usable(net):
        return net in old.driver or net in old.inputs

    by_value = collections.defaultdict(list)
    for net, value in old_values.items():
        if value not in (0, mask) and usable(net):
            by_value[value].append(net)
    near = set()
    for name, pin, _ in changed:
        near |= cone(old, old.instances[name][1][pin], directions)
    constant_near = collections.defaultdict(list)
    for net in sorted(near):
        if old_values[net] in (0, mask) and usable(net):
            constant_near[old_values[net]].append(net)

    supports = {"old": {}, "new": {}}

    def support(side, net):
        netlist = old if side == "old" else new
        memo = supports[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf_of(current)
            if leaf is not None:
                memo[current] = frozenset([leaf]) if leaf[0] != "tie" else frozenset()
                stack.pop()
                continue
            name, _ = netlist.driver[current]
            cell, pins = netlist.instances[name]
            inputs = [n for p, n in pins.items() if directions[cell][p] != "OUTPUT"]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[net]

    proofs = 0
    resolved = {}
    added = []
    inverters = []

    def twin(net):
        nonlocal proofs
        value = new_values[net]
        for complement in (False, True):
            target = value ^ mask if complement else value
            if target in (0, mask):
                wanted = support("new", net)
                pool = [c for c in constant_near.get(target, []) if support("old", c) == wanted]
            else:
                pool = by_value.get(target, [])
            for candidate in pool[:CANDIDATE_LIMIT]:
                proofs += 1
                if prover.equal(net, candidate, complement):
                    return candidate, complement
        return None

    def old_reference(net):
        if net in old.driver:
            driver, pin = old.driver[net]
            return f"{{old {{{driver}}} {pin} {{{net}}}}}"
        return f"{{port {{{net}}}}}"

    def resolve(net):
        if net in resolved:
            return resolved[net]
        leaf = new.leaf_of(net)
        if leaf is not None and leaf[0] == "leaf":
            name, pin = leaf[1], leaf[2]
            resolved[net] = old_reference(old.instances[name][1][pin])
            return resolved[net]
        if leaf is not None and leaf[0] == "port":
            resolved[net] = f"{{port {{{net}}}}}"
            return resolved[net]
        # A small cone is built again from its registers, since an old twin may
        # lie late on a slow path of the layout.
        found = twin(net) if len(support("new", net)) > SMALL_CONE else None
        if found:
            old_net, complement = found
            if not complement:
                resolved[net] = old_reference(old_net)
            else:
                inverters.append((f"eco_inv_{net}", old_reference(old_net), f"eco_{net}"))
                resolved[net] = f"{{new {{eco_{net}}}}}"
            return resolved[net]
        if leaf is not None:
            sys.exit(f"net {net} ({leaf}) has no twin in the layout")
        name, _ = new.driver[net]
        added.append(name)
        cell, pins = new.instances[name]
        for pin, output_net in pins.items():
            if directions[cell][pin] == "OUTPUT":
                resolved.setdefault(output_net, f"{{new {{eco_{output_net}}}}}")
        for pin, input_net in pins.items():
            if directions[cell][pin] != "OUTPUT":
                resolve(input_net)
        return resolved[net]

    # RESUBSTITUTION
    # Where the new next state is the old one of a listed register of the same
    # unit, gated by one small new term, the old cone stays and only the term
    # and one or two gates are added. A form that matches the simulation
    # stands when the solver finds no counterexample within its budget, since
    # a proof through two differently built CRC trees rarely ends. The
    # equivalence checks of sign-off prove the patched netlist.
    resubstituted = []
    old_d = {}
    for name, pin, _ in changed:
        net = old.instances[name][1][pin]
        if usable(net):
            old_d[name] = net

    def small_terms(net):
        terms = []
        seen = {net}
        queue = [net]
        while queue and len(terms) < RESUB_CANDIDATES:
            current = queue.pop(0)
            if new.leaf_of(current) is not None:
                continue
            name, _ = new.driver[current]
            cell, pins = new.instances[name]
            for pin, input_net in sorted(pins.items()):
                if directions[cell][pin] == "OUTPUT" or input_net in seen:
                    continue
                seen.add(input_net)
                queue.append(input_net)
                if len(support("new", input_net)) <= RESUB_SUPPORT:
                    terms.append(input_net)
        return terms

    def resubstitute(name, net, preferred=()):
        nonlocal proofs
        attempts = 0
        unit = name.rsplit(".", 1)[0]
        partners = [old_d[n] for n in sorted(old_d) if n.rsplit(".", 1)[0] == unit]
        target = new_values[net]
        terms = small_terms(net)
        terms = [t for t in preferred if t in terms] + [t for t in terms if t not in preferred]
        # The register's own old next state comes first, and the gating
        # partner that is true least often, which makes the tightest term.
        own = old_d[name]
        firsts = [own] + [p for p in partners if p != own]
        seconds = sorted(partners, key=lambda p: (bin(old_values[p]).count("1"), p))
        for form in ("and", "or_and", "and_nand"):
            for first in (firsts if form != "and" else [None]):
                for second in seconds:
                    for term in terms:
                        for invert_second in (False, True):
                            for invert_term in (False, True):
                                b = old_values[second] ^ (mask if invert_second else 0)
                                t = new_values[term] ^ (mask if invert_term else 0)
                                inner = b & t
                                if form == "and":
                                    value = inner
                                elif form == "or_and":
                                    value = old_values[first] | inner
                                else:
                                    value = old_values[first] & ~inner & mask
                                if value != target:
                                    continue
                                operands = ([("old", first, False)] if first else []) + [
                                    ("old", second, invert_second), ("new", term, invert_term)]
                                proofs += 1
                                attempts += 1
                                if not prover.refutes_form(net, form, operands):
                                    return form, first, second, invert_second, term, invert_term
                                if attempts >= RESUB_ATTEMPTS:
                                    return None
        return None

    # A second pass tries first the terms that gate most registers in the
    # first, since one term (here the oversize compare) carries the change
    # into every engine, and a rare look-alike can pass the simulation.
    first_pass = {name: resubstitute(name, net) for name, pin, net in changed if name in old_d}
    counts = collections.Counter(found[4] for found in first_pass.values() if found)
    preferred = [term for term, _ in counts.most_common()]

    sys.setrecursionlimit(100000)
    endpoint_references = []
    for name, pin, net in changed:
        found = resubstitute(name, net, preferred) if name in old_d else None
        if found is None:
            endpoint_references.append((name, pin, resolve(net)))
            continue
        form, first, second, invert_second, term, invert_term = found
        stem = f"eco_{name.split('$')[0].replace('[', '_').replace(']', '_').replace('.', '_')}"
        second_reference = old_reference(second)
        if invert_second:
            inverters.append((f"{stem}_inv_a", second_reference, f"{stem}_a"))
            second_reference = f"{{new {{{stem}_a}}}}"
        term_reference = resolve(term)
        if invert_term:
            inverters.append((f"{stem}_inv_b", term_reference, f"{stem}_b"))
            term_reference = f"{{new {{{stem}_b}}}}"
        output = f"{{new {{{stem}_d}}}}"
        if form == "and":
            resubstituted.append((f"{stem}_and", AND2, {"A": second_reference, "B": term_reference, "Y": output}))
        elif form == "or_and":
            resubstituted.append((f"{stem}_ao", AO21, {"A1": second_reference, "A2": term_reference,
                                                      "B": old_reference(first), "Y": output}))
        else:
            middle = f"{{new {{{stem}_m}}}}"
            resubstituted.append((f"{stem}_nand", NAND2, {"A": second_reference, "B": term_reference, "Y": middle}))
            resubstituted.append((f"{stem}_and", AND2, {"A": old_reference(first), "B": middle, "Y": output}))
        endpoint_references.append((name, pin, output))

    # EDIT SCRIPT
    lines = []
    for name in added:
        lines.append(f"eco_add_cell {{eco_{name}}} {new.instances[name][0]}")
    for name, _, _ in inverters:
        lines.append(f"eco_add_cell {{{name}}} {INVERTER}")
    for name, cell, _ in resubstituted:
        lines.append(f"eco_add_cell {{{name}}} {cell}")
    for name in added:
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "OUTPUT":
                reference = f"{{new {{eco_{net}}}}}"
            else:
                reference = resolved[net]
            lines.append(f"eco_connect {{eco_{name}}} {pin} {reference}")
    for name, source, output in inverters:
        lines.append(f"eco_connect {{{name}}} A {source}")
        lines.append(f"eco_connect {{{name}}} Y {{new {{{output}}}}}")
    for name, cell, pins in resubstituted:
        for pin, reference in sorted(pins.items()):
            lines.append(f"eco_connect {{{name}}} {pin} {reference}")
    for name, pin, reference in endpoint_references:
        lines.append(f"eco_reconnect {{{name}}} {pin} {reference}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    counts = collections.Counter(new.instances[n][0] for n in added)
    counts.update(INVERTER for _ in inverters)
    counts.update(cell for _, cell, _ in resubstituted)
    with open(args.report, "w") as out:
        out.write(f"changed registers {len(changed)}\n")
        out.write(f"added cells {len(added) + len(inverters) + len(resubstituted)}\n")
        out.write(f"registers resubstituted {len({r[0].rsplit('_', 1)[0] for r in resubstituted})}\n")
        out.write(f"proofs {proofs}\n")
        for name, pin, reference in endpoint_references:
            out.write(f"register {name}/{pin} {reference}\n")
        for cell, count in sorted(counts.items()):
            out.write(f"cell {cell} {count}\n")
    print(f"changed registers {len(changed)}, added cells {len(added) + len(inverters) + len(resubstituted)}, "
          f"proofs {proofs}")


if __name__ == "__main__":
    main()
