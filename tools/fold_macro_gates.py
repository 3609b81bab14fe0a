# ----------------------------------------------------------------------------
# fold_macro_gates.py  Macro clock gates folded into the select
# ----------------------------------------------------------------------------
"""Usage: fold_macro_gates.py SOURCE TARGET MACRO [--close-one-gate]"""

import re
import sys

GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^  assign (\\\S+ |[A-Za-z_][\w$]*) = (\\\S+ |[A-Za-z_][\w$]*);$", re.M)


def spelled(net):
    # An escaped name ends at white space, so it needs one before a bracket
    return net + " " if net.startswith("\\") else net


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net.rstrip()) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def instances_of(text):
    found = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found.append({"cell": match.group(1), "name": match.group(2).strip(),
                      "span": match.span(), "pins": pins})
    return found


def replaced(text, edits):
    pieces = []
    position = 0
    for start, end in sorted(edits):
        pieces += [text[position:start], edits[(start, end)]]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    args = [word for word in sys.argv[1:] if not word.startswith("--")]
    close_one_gate = "--close-one-gate" in sys.argv[1:]
    if len(args) != 3:
        sys.exit(__doc__)
    source, target, macro = args
    text = open(source).read()

    # Instances
    instances = instances_of(text)
    gates = {cell["pins"]["GCLK"]: cell for cell in instances if GATE_CELL.search(cell["cell"])}
    buffers = {cell["pins"]["X"]: cell["pins"]["A"]
               for cell in instances if BUFFER_CELL.search(cell["cell"])}
    # A reference of the RTL joins nets by plain assigns, which are read as
    # buffers
    for alias, net in ASSIGN.findall(text):
        buffers.setdefault(alias.strip(), net.strip())
    macros = [cell for cell in instances if cell["cell"] == macro]
    if not macros:
        sys.exit("fold_macro_gates.py: no %s in %s" % (macro, source))

    # Gates before each macro
    edits = {}
    wires = []
    cells = []
    for index, cell in enumerate(macros):
        clock = cell["pins"]["clk0"]
        enables = []
        while True:
            if clock in buffers:
                clock = buffers[clock]
            elif clock in gates:
                gate = gates[clock]["pins"]
                enables.append((gate["GATE"], gate.get("SCE")))
                clock = gate["CLK"]
            else:
                break
        if not enables:
            continue

        select = cell["pins"]["csb0"]
        for step, (enable, test_enable) in enumerate(enables):
            closed = "macro_closed_%d_%d" % (index, step)
            merged = "macro_select_%d_%d" % (index, step)
            wires += [closed, merged]
            if test_enable is None:
                cells.append("  sky130_fd_sc_hd__inv_1 %s_inv (\n    .A(%s),\n    .Y(%s)\n  );\n"
                             % (closed, spelled(enable), closed))
            else:
                cells.append("  sky130_fd_sc_hd__nor2_1 %s_nor (\n    .A(%s),\n    .B(%s),\n    .Y(%s)\n  );\n"
                             % (closed, spelled(enable), spelled(test_enable), closed))
            cells.append("  sky130_fd_sc_hd__or2_1 %s_or (\n    .A(%s),\n    .B(%s),\n    .X(%s)\n  );\n"
                         % (merged, spelled(select), closed, merged))
            select = merged

        start, end = cell["span"]
        body = re.sub(r"\.clk0\([^()]*\)", lambda _: ".clk0(%s)" % spelled(clock), text[start:end], count=1)
        body = re.sub(r"\.csb0\([^()]*\)", lambda _: ".csb0(%s)" % select, body, count=1)
        edits[cell["span"]] = body
    folded = len(edits)
    for wire in wires:
        if net_pattern(wire).search(text):
            sys.exit("fold_macro_gates.py: %s is already a name in %s" % (wire, source))
    text = replaced(text, edits)

    # Gates that nothing reads any more
    # A gate is read where its output appears beyond its own pin, declarations
    # aside.
    instances = instances_of(text)
    readable = re.sub(r"^  wire .*;\n", "", text, flags=re.M)
    edits = {}
    kept = []
    for gate in instances:
        if not GATE_CELL.search(gate["cell"]):
            continue
        if len(net_pattern(gate["pins"]["GCLK"]).findall(readable)) > 1:
            kept.append(gate)
        else:
            edits[gate["span"]] = ""
    removed = len(edits)

    # Planted fault
    if close_one_gate:
        kept = [gate for gate in sorted(kept, key=lambda gate: gate["name"]) if "SCE" in gate["pins"]]
        if not kept:
            sys.exit("fold_macro_gates.py: no register clock gate to plant the fault on")
        gate = kept[0]
        start, end = gate["span"]
        edits[gate["span"]] = re.sub(r"\.GATE\([^()]*\)", lambda _: ".GATE(%s)" % spelled(gate["pins"]["SCE"]),
                                     text[start:end], count=1)
        print("fold_macro_gates.py: %s enabled by its SCE net %s" % (gate["name"], gate["pins"]["SCE"]))
    text = replaced(text, edits)

    # New nets and cells
    # The new wires go before the first declaration, since a reference's
    # parameter lists would match an instance
    first = re.search(r"^\s*(wire|input|output)\s", text, re.M).start()
    text = text[:first] + "".join("  wire %s;\n" % wire for wire in wires) + text[first:]
    text = re.sub(r"^endmodule", lambda _: "".join(cells) + "endmodule", text, count=1, flags=re.M)
    open(target, "w").write(text)
    print("fold_macro_gates.py: %s, %d of %d macro clocks folded, %d gates removed"
          % (source, folded, len(macros), removed))


if __name__ == "__main__":
    main()
