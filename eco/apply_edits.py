#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply_edits.py  Cone edits applied to a synthesized netlist
# ----------------------------------------------------------------------------
"""Applies the edits of cone_changes.py to a synthesized netlist, as the
layout stage applies them to the routed database, and writes the result.

Usage: apply_edits.py NETLIST EDITS OUTPUT LIBERTY... --macro-liberty LIBERTY...

The edits must have been found with NETLIST itself as the layout, so that
every net they name is a net of NETLIST. New registers keep the patched
synthesis' cell (no scan twin), a constant comes from a tie cell, a port is read
directly and a clock is taken from the first old register that shares it.
Gates whose outputs nothing reads any more are swept back from the nets
whose pins changed. Exits 1 on an edit that does not fit the netlist.
"""
import re
import sys
from collections import defaultdict

from cone_changes import read_liberty

INSTANCE = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\n?", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


def fail(message):
    sys.exit(f"apply_edits.py: {message}")


def clean(raw):
    return raw.strip().lstrip("\\").strip()


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


def main():
    arguments = sys.argv[1:]
    if "--macro-liberty" in arguments:
        split = arguments.index("--macro-liberty")
        arguments, macro_paths = arguments[:split], arguments[split + 1:]
    else:
        macro_paths = []
    if len(arguments) < 4:
        fail("usage: apply_edits.py NETLIST EDITS OUTPUT LIBERTY... --macro-liberty LIBERTY...")
    netlist_path, edits_path, output_path = arguments[:3]
    cells = read_liberty(arguments[3:])
    if macro_paths:
        for name, cell in read_liberty(macro_paths).items():
            cell["macro"] = True
            cells[name] = cell

    text = open(netlist_path).read()
    module_end = text.rindex("endmodule")
    instances = {}
    order = []
    raw_of = {}
    for match in INSTANCE.finditer(text, 0, module_end):
        cell, name, connections = match.groups()
        pins = {}
        for pin, raw in CONNECTION.findall(connections):
            raw = raw.strip()
            if raw.startswith("\\"):
                raw += " "
            pins[pin] = raw
            if raw:
                raw_of.setdefault(clean(raw), raw)
        instances[clean(name)] = [cell, pins]
        order.append(clean(name))
    first = INSTANCE.search(text)
    head = INSTANCE.sub("", text[:module_end])
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", head, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    if first is None:
        fail(f"no cell instance in {netlist_path}")

    def direction(cell, pin):
        return cells[cell]["pins"].get(pin, ("input",))[0]

    new_wires = []
    touched = set()

    def new_net(name):
        candidate = name
        index = 1
        while candidate in raw_of:
            candidate = f"{name}_eco{index}"
            index += 1
        raw_of[candidate] = escaped(candidate)
        new_wires.append(candidate)
        return candidate

    def instance(name):
        if name not in instances:
            fail(f"no instance {name} in {netlist_path}")
        return instances[name]

    def attach(name, pin, net):
        pins = instance(name)[1]
        if pins.get(pin):
            touched.add(clean(pins[pin]))
        pins[pin] = raw_of[net] if net in raw_of else net
        touched.add(clean(pins[pin]))

    def output_net(name, pin, wanted):
        pins = instance(name)[1]
        if pins.get(pin):
            return clean(pins[pin])
        net = new_net(wanted)
        pins[pin] = raw_of[net]
        touched.add(net)
        return net

    edits = [line.split() for line in open(edits_path) if line.strip()]

    # New cells and their outputs
    for edit in edits:
        if edit[0] in ("register", "cell"):
            name, cell = edit[1], edit[2]
            if name in instances:
                fail(f"{name} is already in the netlist")
            if cell not in cells:
                fail(f"cell {cell} is in no library")
            instances[name] = [cell, {}]
            order.append(name)
    for edit in edits:
        if edit[0] == "output":
            output_net(edit[1], edit[2], edit[3])

    # Connections
    ties = 0
    for edit in edits:
        kind = edit[0]
        if kind in ("connect", "reconnect"):
            name, pin, source = edit[1:4]
            if source == "net":
                if edit[4] not in raw_of:
                    fail(f"no net {edit[4]}")
                attach(name, pin, edit[4])
            elif source == "register":
                attach(name, pin, output_net(edit[4], edit[5], f"{edit[4]}_{edit[5]}"))
            elif source in ("layout", "port"):
                if edit[4] not in raw_of and source == "layout":
                    fail(f"no net {edit[4]} in {netlist_path}")
                attach(name, pin, edit[4])
            elif source == "constant":
                ties += 1
                tie = f"eco_tie_{ties}"
                instances[tie] = ["sky130_fd_sc_hd__conb_1", {}]
                order.append(tie)
                attach(name, pin, output_net(tie, "HI" if edit[4] == "1" else "LO", f"eco_tie_net_{ties}"))
            else:
                fail(f"source {source} not understood")
        elif kind == "clock":
            peers = edit[3:]
            for peer, peer_pin in zip(peers[0::2], peers[1::2]):
                if peer in instances and instances[peer][1].get(peer_pin):
                    attach(edit[1], edit[2], clean(instances[peer][1][peer_pin]))
                    break
            else:
                fail(f"no register shares the clock of {edit[1]}")
        elif kind == "drive":
            fail("an output port changes its cone, which is not carried")
    removed = []
    for edit in edits:
        if edit[0] == "remove":
            for raw in instance(edit[1])[1].values():
                if raw:
                    touched.add(clean(raw))
            del instances[edit[1]]
            removed.append(edit[1])

    # Sweep
    readers = defaultdict(int)
    drivers = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, raw in pins.items():
            if not raw:
                continue
            if direction(cell, pin) == "output":
                drivers[clean(raw)].append(name)
            else:
                readers[clean(raw)] += 1
    pending = sorted(touched)
    swept = []
    while pending:
        net = pending.pop()
        if readers[net] > 0 or net in outputs:
            continue
        for name in list(drivers[net]):
            if name not in instances:
                continue
            cell, pins = instances[name]
            if cells[cell]["sequential"] or cells[cell]["macro"]:
                continue
            if any(raw and direction(cell, pin) == "output"
                   and (readers[clean(raw)] > 0 or clean(raw) in outputs)
                   for pin, raw in pins.items()):
                continue
            for pin, raw in pins.items():
                if raw and direction(cell, pin) != "output":
                    readers[clean(raw)] -= 1
                    pending.append(clean(raw))
            del instances[name]
            swept.append(name)

    # Output
    lines = [f"/* written by eco/apply_edits.py from {netlist_path} and {edits_path} */\n"]
    body = head.rstrip() + "\n"
    for net in new_wires:
        body += f"  wire {raw_of[net]};\n"
    for name in order:
        if name not in instances:
            continue
        cell, pins = instances[name]
        connections = ",\n".join(f"    .{pin}({raw})" for pin, raw in sorted(pins.items()))
        body += f"  {cell} {escaped(name)} (\n{connections}\n  );\n"
    lines.append(body + "endmodule\n")
    open(output_path, "w").writelines(lines)
    print(f"apply_edits.py: {sum(1 for e in edits if e[0] in ('register', 'cell'))} cells added, "
          f"{len(removed)} registers removed, {len(swept)} cells swept: {' '.join(swept)}")


if __name__ == "__main__":
    main()
