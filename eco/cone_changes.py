#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_changes.py  Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Compares the base and the patched synthesized netlist and writes the edits
that carry the change into the routed database.

Usage: cone_changes.py BASE_NETLIST NEW_NETLIST LIBERTY... --macro-liberty LIBERTY...
           --layout LAYOUT_NETLIST --report FILE --edits FILE

Registers and macros pair by instance name (the part before the first $).
Every input pin of a register or macro, and every output port, is an end
point. An end point has changed when its cone reads a register that only one
netlist has, or when 16,384 random patterns on the shared leaves give it
another value. The patched cone of each changed end point is written out
gate by gate, down to ports, registers, constants and nets of the old cone
that compute the same function. The script exits 1 on a netlist or library
that it cannot read, and 3 when no end point changed.
"""
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# An old net that random patterns match is compared on every pattern of its
# leaves when they are this few
EXACT_LEAVES = 20
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"cone_changes.py: {error}")
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus|pg_pin)\s*\(|\Z)',
                                   body, re.M | re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = re.search(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body, re.M) is not None
            cells[match.group(1)] = {"pins": pins, "sequential": sequential, "macro": False}
    if not cells:
        sys.exit("cone_changes.py: no cell read from " + " ".join(paths))
    return cells


def compile_function(expression):
    """Liberty function to a Python expression over the dict v"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()&|^+*']|[01]|\s+", expression)
    if "".join(tokens) != expression:
        raise ValueError(f"function {expression!r} not understood")
    python = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "!":
            python.append("~")
        elif token in "&*":
            python.append("&")
        elif token in "|+":
            python.append("|")
        elif token == "^":
            python.append("^")
        elif token in "()":
            python.append(token)
        elif token == "1":
            python.append("MASK")
        elif token == "0":
            python.append("0")
        elif token == "'":
            raise ValueError(f"postfix negation in {expression!r}")
        else:
            python.append(f"v[{token!r}]")
    return eval("lambda v, MASK=MASK: (" + " ".join(python) + ") & MASK")


# ============================================================================
# Netlist
# ============================================================================

def clean(name):
    return name.strip().lstrip("\\").strip()


def register_key(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, cells):
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"cone_changes.py: {error}")
        module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if module is None:
            sys.exit(f"cone_changes.py: no module in {path}")
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in (clean(part) for part in names.split(",")):
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, connections in pattern.findall(body):
            name = clean(name)
            if cell not in cells:
                sys.exit(f"cone_changes.py: {path}: cell {cell} of {name} is in no library")
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if net == "":
                    continue
                direction = cells[cell]["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"cone_changes.py: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.instances:
            sys.exit(f"cone_changes.py: no cell instance in {path}")
        self.cells = cells
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if cells[cell]["sequential"] or cells[cell]["macro"]:
                key = register_key(name)
                if key in self.registers:
                    sys.exit(f"cone_changes.py: {path}: two registers named {key}")
                self.registers[key] = name

    def kind(self, name):
        return self.cells[self.instances[name][0]]

    def leaf(self, net):
        """Leaf identity of a net, or None for a net of combinational logic"""
        if net in self.inputs and net not in self.driver:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind["sequential"] or kind["macro"]:
            return ("register", register_key(name), pin)
        function = kind["pins"][pin][1]
        if function in ("0", "1"):
            return ("constant", function)
        return None

    def end_points(self):
        points = {}
        for key, name in self.registers.items():
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if self.cells[cell]["pins"].get(pin, ("input",))[0] != "output":
                    points[("pin", key, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def evaluate(self, leaf_value):
        values = {}
        compiled = {}
        for start in list(self.driver) + list(self.inputs):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    values[net] = leaf_value(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                waiting = [input_net for input_pin, input_net in pins.items()
                           if self.cells[cell]["pins"].get(input_pin, ("input",))[0] != "output"
                           and input_net not in values]
                if waiting:
                    if len(stack) > 4 * len(self.driver):
                        sys.exit(f"cone_changes.py: combinational loop through {net}")
                    stack.extend(waiting)
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.cells[cell]["pins"][pin][1])
                arguments = {input_pin: values.get(input_net, 0) for input_pin, input_net in pins.items()}
                values[net] = compiled[key](arguments)
                stack.pop()
        return values

    def cone_leaves(self, net, limit):
        """Leaves of a net's cone other than constants, or None beyond limit"""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] != "constant":
                    leaves.add(leaf)
                    if len(leaves) > limit:
                        return None
                continue
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.cells[cell]["pins"].get(pin, ("input",))[0] != "output":
                    stack.append(input_net)
        return leaves

    def evaluate_net(self, net, leaf_value, mask):
        """Value of one net from its cone alone, at the width of mask"""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            waiting = [input_net for input_pin, input_net in pins.items()
                       if self.cells[cell]["pins"].get(input_pin, ("input",))[0] != "output"
                       and input_net not in values]
            if waiting:
                if len(stack) > 4 * len(self.driver):
                    sys.exit(f"cone_changes.py: combinational loop through {current}")
                stack.extend(waiting)
                continue
            key = (cell, pin)
            if key not in FUNCTIONS:
                FUNCTIONS[key] = compile_function(self.cells[cell]["pins"][pin][1])
            arguments = {input_pin: values.get(input_net, 0) for input_pin, input_net in pins.items()}
            values[current] = FUNCTIONS[key](arguments, MASK=mask)
            stack.pop()
        return values[net]

    def cone(self, net):
        """Combinational instances in the fan-in of a net"""
        seen = set()
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            found.add(name)
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.cells[cell]["pins"].get(pin, ("input",))[0] != "output":
                    stack.append(input_net)
        return found

    def tainted(self, sources):
        """Nets that combinational logic derives from the outputs of the given registers"""
        stack = []
        for key in sources:
            cell, pins = self.instances[self.registers[key]]
            stack += [net for pin, net in pins.items() if self.cells[cell]["pins"].get(pin, ("input",))[0] == "output"]
        reached = set()
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _ in self.loads.get(net, []):
                kind = self.kind(name)
                if kind["sequential"] or kind["macro"]:
                    continue
                cell, pins = self.instances[name]
                stack += [out for pin, out in pins.items() if kind["pins"].get(pin, ("input",))[0] == "output"]
        return reached


FUNCTIONS = {}


def exactly_equal(first, first_net, second, second_net):
    """Both nets compared on every pattern of their leaves, or None if there are too many"""
    first_leaves = first.cone_leaves(first_net, EXACT_LEAVES)
    second_leaves = second.cone_leaves(second_net, EXACT_LEAVES)
    if first_leaves is None or second_leaves is None:
        return None
    leaves = sorted(first_leaves | second_leaves, key=repr)
    if len(leaves) > EXACT_LEAVES:
        return None
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    index = {leaf: position for position, leaf in enumerate(leaves)}

    # Leaf i takes the i-th column of the truth table
    def value(leaf):
        if leaf[0] == "constant":
            return mask if leaf[1] == "1" else 0
        block = 1 << index[leaf]
        unit = ((1 << block) - 1) << block
        return unit * (mask // ((1 << (2 * block)) - 1))

    return first.evaluate_net(first_net, value, mask) == second.evaluate_net(second_net, value, mask)


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] == "1" else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(WIDTH)


def digest(value):
    return hashlib.sha256(value.to_bytes(WIDTH // 8, "big")).hexdigest()


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for name, cell in read_liberty(arguments.macro_liberty).items() if arguments.macro_liberty else []:
        cell["macro"] = True
        cells[name] = cell
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)

    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    for key in set(new.registers) & set(base.registers):
        # Drive strengths differ between runs of synthesis, and the layout keeps its own
        if (re.sub(r"_\d+$", "", new.instances[new.registers[key]][0])
                != re.sub(r"_\d+$", "", base.instances[base.registers[key]][0])):
            sys.exit(f"cone_changes.py: register {key} changes its kind of cell, which the edits do not carry")

    base_values = base.evaluate(leaf_value)
    new_values = new.evaluate(leaf_value)
    base_tainted = base.tainted(removed)
    new_tainted = new.tainted(added)
    base_points = base.end_points()
    new_points = new.end_points()

    changed = []
    for point in sorted(new_points):
        if point[0] == "pin" and point[1] in added:
            continue
        if point not in base_points:
            sys.exit(f"cone_changes.py: end point {point} is new on a register of both netlists")
        net, old_net = new_points[point], base_points[point]
        if (net in new_tainted or old_net in base_tainted
                or new_values.get(net, 0) != base_values.get(old_net, 0)):
            changed.append(point)
    if not changed and not added and not removed:
        print("cone_changes.py: the netlists differ in no end point")
        sys.exit(3)

    # ------------------------------------------------------------------------
    # Patched cones
    # ------------------------------------------------------------------------

    # A net of the layout's old cone that computes the same function is
    # reused, so the copy stops where the logic is unchanged. The layout is
    # evaluated itself, because repair may have moved inverters across gates
    # that keep the names of synthesis.
    old_cone = set()
    for point in changed:
        old_cone |= base.cone(base_points[point])
    layout = Netlist(arguments.layout, cells)
    layout_values = layout.evaluate(leaf_value)
    layout_points = layout.end_points()
    reusable = {}
    for point in changed:
        if point not in layout_points:
            sys.exit(f"cone_changes.py: end point {point} is not in the layout")
        for name in sorted(layout.cone(layout_points[point])):
            cell, pins = layout.instances[name]
            for pin, net in pins.items():
                if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                    reusable.setdefault(digest(layout_values[net]), net)

    # Buffers of synthesis are not copied: a net equal to a port or register
    # output is taken from that leaf, and the layout buffers it as it needs
    leaves = {}
    for net in list(new.driver) + list(new.inputs):
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "port":
            leaves.setdefault(digest(new_values[net]), f"port {leaf[1]}")
        elif leaf is not None and leaf[0] == "register":
            name = base.registers.get(leaf[1], new.registers[leaf[1]])
            leaves.setdefault(digest(new_values[net]), f"register {name} {leaf[2]}")

    edits = []
    reuse_verdicts = {True: 0, False: 0, None: 0}
    copied = {}
    copied_nets = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                return f"port {leaf[1]}"
            if leaf[0] == "register":
                return f"register {base.registers.get(leaf[1], new.registers[leaf[1]])} {leaf[2]}"
            if leaf[0] == "constant":
                return f"constant {leaf[1]}"
            sys.exit(f"cone_changes.py: net {net} of the patched cone is undriven")
        # A net that reads a new register is always copied: random patterns
        # may not reach it, and no old net can compute it
        # Random patterns rarely meet an address decode, so a match is
        # refuted on every pattern of its leaves where they are few enough
        if net not in new_tainted:
            match = reusable.get(digest(new_values[net]))
            if match is not None:
                verdict = exactly_equal(new, net, layout, match)
                reuse_verdicts[verdict] += 1
                if verdict is not False:
                    return f"layout {match}"
            match = leaves.get(digest(new_values[net]))
            if match is not None:
                return match
        copy_gate(new.driver[net][0])
        return f"net {copied_nets[net]}"

    def copy_gate(name):
        if name in copied:
            return
        cell, pins = new.instances[name]
        gate = f"eco_{name.strip('_')}"
        copied[name] = gate
        edits.append(f"cell {gate} {cell}")
        inputs = []
        for pin, net in sorted(pins.items()):
            if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                if net:
                    copied_nets[net] = f"eco_net_{net.strip('_')}" if net.startswith("_") else net
                    edits.append(f"output {gate} {pin} {copied_nets[net]}")
            else:
                inputs.append((pin, net))
        for pin, net in inputs:
            edits.append(f"connect {gate} {pin} {reference(net)}")

    for key in added:
        name = new.registers[key]
        cell, pins = new.instances[name]
        edits.append(f"register {name} {cell}")
        for pin, net in sorted(pins.items()):
            if cells[cell]["pins"].get(pin, ("input",))[0] == "output" and net:
                edits.append(f"output {name} {pin} {net}")
    for key in removed:
        edits.append(f"remove {base.registers[key]}")

    def peers(point_net):
        """Old registers whose clock pin computes the same, for a clock end point"""
        value = new_values[point_net]
        names = []
        for key, name in base.registers.items():
            cell, pins = base.instances[name]
            for pin, net in pins.items():
                if pin in CLOCK_PINS and base_values.get(net) == value:
                    names.append(f"{name} {pin}")
        return names

    points = [("pin", key, pin) for key in added for pin in sorted(new.instances[new.registers[key]][1])
              if cells[new.instances[new.registers[key]][0]]["pins"].get(pin, ("input",))[0] != "output"]
    for point in points + changed:
        net = new_points[point]
        if point[0] == "port":
            edits.append(f"drive {point[1]} {reference(net)}")
            continue
        name = new.registers[point[1]] if point[1] in added else base.registers[point[1]]
        if point[2] in CLOCK_PINS:
            clock_peers = peers(net)
            if not clock_peers:
                sys.exit(f"cone_changes.py: no old register shares the clock of {name}/{point[2]}")
            edits.append(f"clock {name} {point[2]} " + " ".join(clock_peers))
        else:
            edits.append(f"reconnect {name} {point[2]} {reference(net)}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    changed_registers = sorted({point[1] for point in changed if point[0] == "pin"})
    new_cone = set()
    for point in changed + points:
        new_cone |= new.cone(new_points[point])
    with open(arguments.report, "w") as report:
        report.write(f"base      {arguments.base}: {len(base.instances)} cells, {len(base.registers)} registers and macros\n")
        report.write(f"patched   {arguments.new}: {len(new.instances)} cells, {len(new.registers)} registers and macros\n")
        report.write(f"registers changed {len(changed_registers)}, new {len(added)}, removed {len(removed)}\n")
        report.write(f"end points changed {len(changed)}\n")
        report.write(f"old nets matched by random patterns: {reuse_verdicts[True]} reused and confirmed on "
                     f"every pattern, {reuse_verdicts[None]} reused on random patterns alone (over "
                     f"{EXACT_LEAVES} leaves), {reuse_verdicts[False]} refuted and copied\n")
        report.write(f"cells of the changed cones: base {len(old_cone)}, patched {len(new_cone)}, copied {len(copied)}\n")
        report.write("\nchanged end points\n")
        for point in changed:
            old_net, net = base_points[point], new_points[point]
            report.write(f"  {' '.join(point[1:])}: {old_net} -> {net}\n")
        report.write("\nnew registers\n")
        for key in added:
            report.write(f"  {new.registers[key]} {new.instances[new.registers[key]][0]}\n")
        report.write("\nremoved registers\n")
        for key in removed:
            report.write(f"  {base.registers[key]}\n")
        report.write("\ncopied cells\n")
        for name, gate in sorted(copied.items()):
            report.write(f"  {gate} {new.instances[name][0]} (patched {name})\n")
    with open(arguments.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    print(open(arguments.report).read().split("\nchanged end points")[0])


if __name__ == "__main__":
    main()
