# ----------------------------------------------------------------------------
# read_handoff_model.py  Port arcs of the hand-off timing models
# ----------------------------------------------------------------------------
# Run: python3 scripts/read_handoff_model.py HANDOFF_DIR [TOP]

import re
import sys
from collections import defaultdict

handoff = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "heze_demod"
corners = ["ss", "ff"]

faults = []


def fault(text):
    faults.append(text)
    print("FAIL  " + text)


# ============================================================================
# Liberty
# ============================================================================

token_pattern = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!$]+|[{}();:,]')


def tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return token_pattern.findall(text)


def parse(words, start=0):
    """Group body from words[start] to its closing brace: (statements, next)."""
    body = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "}":
            return body, index + 1
        name = word
        index += 1
        if words[index] == ":":
            value = words[index + 1].strip('"')
            body.append((name, None, value))
            index += 2
            if index < len(words) and words[index] == ";":
                index += 1
        elif words[index] == "(":
            close = words.index(")", index)
            arguments = [word.strip('"') for word in words[index + 1:close] if word != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                inner, index = parse(words, index + 1)
                body.append((name, arguments, inner))
            else:
                body.append((name, arguments, None))
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected {words[index]!r} after {name}")
    return body, index


def groups(body, kind):
    return [(arguments, inner) for name, arguments, inner in body if name == kind and isinstance(inner, list)]


def attribute(body, key):
    for name, arguments, value in body:
        if name == key and arguments is None:
            return value
    return None


def table_values(body):
    numbers = []
    for name, arguments, inner in body:
        if name == "values" and arguments is not None:
            for row in arguments:
                numbers.extend(float(value) for value in row.split(","))
    return numbers


def read_model(path):
    """{pin: {"direction", "arcs": [(related, type, early, values)]}} of the top cell."""
    body, _ = parse(tokens(path))
    library = groups(body, "library")[0][1]
    cells = [inner for arguments, inner in groups(library, "cell") if arguments[0] == top_name]
    if not cells:
        raise ValueError(f"{path}: no cell {top_name}")
    pins = {}
    pin_groups = list(groups(cells[0], "pin"))
    for _, bus in groups(cells[0], "bus"):
        pin_groups.extend(groups(bus, "pin"))
    for arguments, pin in pin_groups:
        arcs = []
        for _, timing in groups(pin, "timing"):
            values = []
            for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for _, table in groups(timing, kind):
                    values.extend(table_values(table))
            arcs.append((attribute(timing, "related_pin"), attribute(timing, "timing_type"),
                         attribute(timing, "sdf_cond") is not None, values))
        pins[arguments[0]] = {"direction": attribute(pin, "direction"), "arcs": arcs,
                              "same_signal": attribute(pin, "same_signal")}
    return pins


# ============================================================================
# Port clocks from the hand-off constraints
# ============================================================================

clock_ports = {}
port_clocks = defaultdict(set)
with open(f"{handoff}/{top_name}_func.sdc") as sdc:
    for line in sdc:
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            clock_ports[match.group(1)] = match.group(2)
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", line)
        if match:
            port_clocks[(match.group(3), match.group(1))].add(match.group(2))

print(f"sdc: {len(clock_ports)} clocks, {len(port_clocks)} data ports with a port delay")

# ============================================================================
# Arcs by port group
# ============================================================================

def group_of(name):
    return name.split("[")[0]


def span(values):
    return f"{min(values):7.3f} {max(values):7.3f}" if values else f"{'-':>7} {'-':>7}"


models = {}
for corner in corners:
    models[corner] = read_model(f"{handoff}/{top_name}_{corner}.lib")
    pins = models[corner]
    count = defaultdict(int)
    for pin in pins.values():
        for related, kind, early, _ in pin["arcs"]:
            count[kind] += 1
    print(f"\nmodel {corner}: {len(pins)} pins, arcs " +
          ", ".join(f"{kind} {number}" for kind, number in sorted(count.items())))

    # Data ports against the clock of their port delay
    for (port, direction), clocks in sorted(port_clocks.items()):
        pin = pins.get(port)
        if pin is None:
            fault(f"{corner}: data port {port} missing from the model")
            continue
        # A tied output carries no arc
        if pin["same_signal"] in ("0", "1") and not pin["arcs"]:
            print(f"  {port} is tied to {pin['same_signal']} and has no arc")
            continue
        for clock in clocks:
            related = clock_ports.get(clock)
            kinds = {kind for arc_related, kind, _, _ in pin["arcs"] if arc_related == related}
            wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if not wanted <= kinds:
                fault(f"{corner}: {port} lacks {' '.join(sorted(wanted - kinds))} against {related}")

    # Figures by port group, in ns over each table
    table = defaultdict(lambda: defaultdict(list))
    relations = defaultdict(set)
    for name, pin in pins.items():
        for related, kind, early, values in pin["arcs"]:
            if kind == "rising_edge":
                kind = "clock_to_output_min" if early else "clock_to_output_max"
            table[group_of(name)][kind].extend(values)
            relations[group_of(name)].add(f"{kind} {related}")
    print(f"  {'port':<10} {'setup':>15} {'hold':>15} {'clk-to-out min':>15} {'clk-to-out max':>15}  related")
    for group in sorted(table):
        kinds = table[group]
        others = sorted(relation for relation in relations[group]
                        if relation.split()[0] not in ("setup_rising", "hold_rising",
                                                       "clock_to_output_min", "clock_to_output_max"))
        clocks = sorted({relation.split()[1] for relation in relations[group]
                         if relation.split()[0] in ("setup_rising", "hold_rising",
                                                    "clock_to_output_min", "clock_to_output_max")})
        print(f"  {group:<10} {span(kinds['setup_rising'])} {span(kinds['hold_rising'])} "
              f"{span(kinds['clock_to_output_min'])} {span(kinds['clock_to_output_max'])}  "
              f"{' '.join(clocks)}{'; ' if others and clocks else ''}{'; '.join(others)}")

# ============================================================================
# Corners against each other
# ============================================================================

# Each model is written in a session of its own, so the fast model's
# clock-to-output must be shorter than the slow one's on every output. The
# shortest values are compared, since the tables of the two corners end at
# different loads, and a fast model written with the slow delays has its
# shortest value at the slow one's.
slower = []
for name, pin in sorted(models["ss"].items()):
    slow = [value for _, kind, _, values in pin["arcs"] if kind == "rising_edge" for value in values]
    fast_pin = models["ff"].get(name)
    if not slow or fast_pin is None:
        continue
    fast = [value for _, kind, _, values in fast_pin["arcs"] if kind == "rising_edge" for value in values]
    if fast and min(fast) >= min(slow):
        slower.append(f"{name} (ff from {min(fast):.3f} ns, ss from {min(slow):.3f} ns)")
if slower:
    fault(f"{len(slower)} outputs have an ff clock-to-output as short as the ss one: {', '.join(slower[:3])}")
else:
    print("every output's ff clock-to-output is below its ss one")

print(f"\nread_handoff_model: {len(faults)} mismatches")
sys.exit(1 if faults else 0)
