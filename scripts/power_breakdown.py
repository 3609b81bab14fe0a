#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Power of a sign-off power run by unit, clock domain and
#                     register enable
# ----------------------------------------------------------------------------
#
# power_breakdown.py NETLIST.v INSTANCES.tsv ACTIVITY.tcl [OUT.csv]
#
# NETLIST.v     the hand-off netlist of the layout that the power run read
# INSTANCES.tsv sign-off's power/instances.tsv (one row per instance, watts)
# ACTIVITY.tcl  sign-off's activity/activity.tcl (toggle rate and duty of
#               each pin, from the workload run on the final netlist)
# OUT.csv       optional: one row per register (unit, domain, enable net,
#               enable duty, power), for the gating plan
#
# Attribution:
# - a register or any cell whose name starts with a unit's instance name
#   (u_equalizer....) belongs to that unit; every other logic cell takes the
#   unit that most of its neighbours hold, over nets of up to 24 pins,
#   repeated until no label changes;
# - a clock cell (buffer, inverter or gate on a path from a clock port to a
#   clock pin) belongs to that clock's domain, and to the unit that holds
#   most of the clock pins below it;
# - a logic cell's domain is the one that most of its neighbours hold, seeded
#   by the registers' clock domains.
# Enable: the DE pin of an enable flop, or the gate input of the group clock
# gate that drives a plain flop's clock pin, traced back through buffers and
# inverters to the net that drives it; its duty is the fraction of the
# workload for which the enable was true. Other flops have their enable, if
# any, in logic ahead of D, and are listed as "no enable pin".
# A register's clock power is estimated as its internal power; the figure
# that a gate could save is that times (1 - duty), before the gate's own
# power and the tree cells that it also stops are counted.

import collections
import csv
import re
import sys

MAX_FANOUT = 24
CLOCKS = ["adc_clk", "dsp_clk", "dec_clk", "pclk"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
PASS_CELLS = ("buf", "clkbuf", "inv", "clkinv", "clkdlybuf", "dlygate", "dlymetal", "bufbuf")
CLOCK_THROUGH = ("buf", "clkbuf", "inv", "clkinv", "clkdlybuf", "sdlclkp", "dlclkp", "bufbuf")


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def kind(master):
    return re.sub(r"_\d+$", "", short(master))


netlist_file, instances_file, activity_file = sys.argv[1:4]
out_csv = sys.argv[4] if len(sys.argv) > 4 else None

# --- netlist: instances and their pin connections --------------------------
text = open(netlist_file).read()
body = text[text.index(");") + 2:]
cells = {}          # name -> master
pins_of = {}        # name -> {pin: net}
net_loads = collections.defaultdict(list)   # net -> [(inst, pin)] inputs
net_driver = {}                              # net -> (inst, pin)
for match in re.finditer(r"^\s*(sky130\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.M | re.S):
    master, name, conns = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
    cells[name] = master
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", conns):
        net = net.strip().lstrip("\\")
        pins[pin] = net
        if pin in OUTPUT_PINS:
            net_driver[net] = (name, pin)
        else:
            net_loads[net].append((name, pin))
    pins_of[name] = pins

# --- power and activity -----------------------------------------------------
power = {}
with open(instances_file) as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    for row in reader:
        power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]), float(row["total_w"]), row["cell"])
duty = {}
for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', open(activity_file).read(), re.M):
    pin = match.group(1).replace("\\", "")
    duty[pin] = float(match.group(3))

missing = [n for n in cells if n not in power]
if missing:
    sys.exit("power_breakdown: %d netlist instances have no power row, first %s" % (len(missing), missing[0]))

# --- clock trees ------------------------------------------------------------
domain = {}
clock_cells = set()
clock_sinks = collections.defaultdict(list)   # clock cell -> sinks directly below
for clock in CLOCKS:
    stack = [(clock, None)]
    while stack:
        net, parent = stack.pop()
        for inst, pin in net_loads.get(net, []):
            master = cells[inst]
            k = kind(master)
            if k.startswith(CLOCK_THROUGH) and pin in ("A", "CLK"):
                if inst in domain:
                    continue
                domain[inst] = clock
                clock_cells.add(inst)
                if parent:
                    clock_sinks[parent].append(inst)
                for out in ("X", "Y", "GCLK"):
                    if out in pins_of[inst]:
                        stack.append((pins_of[inst][out], inst))
            elif pin in ("CLK", "clk0", "clk1", "GATE_N"):
                domain[inst] = clock
                if parent:
                    clock_sinks[parent].append(inst)

# --- units ------------------------------------------------------------------
def unit_of_name(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None

unit = {}
for name in cells:
    u = unit_of_name(name)
    if u:
        unit[name] = u

neighbours = collections.defaultdict(list)
for net, loads in net_loads.items():
    members = [i for i, _ in loads]
    if net in net_driver:
        members.append(net_driver[net][0])
    members = [m for m in members if m not in clock_cells]
    if 2 <= len(members) <= MAX_FANOUT:
        for m in members:
            neighbours[m].extend(x for x in members if x != m)


def propagate(label, fixed):
    for _ in range(60):
        changed = 0
        for name in cells:
            if name in fixed or name in clock_cells or name not in neighbours:
                continue
            votes = collections.Counter(label[m] for m in neighbours[name] if m in label)
            if votes:
                best = votes.most_common(1)[0][0]
                if label.get(name) != best:
                    label[name] = best
                    changed += 1
        if not changed:
            break

propagate(unit, set(unit))
logic_domain = {n: d for n, d in domain.items() if n not in clock_cells}
propagate(logic_domain, set(logic_domain))
for name, d in logic_domain.items():
    domain.setdefault(name, d)

# clock cells: unit of the majority of the sinks below them
def sinks_below(inst, memo={}):
    if inst in memo:
        return memo[inst]
    found = collections.Counter()
    for child in clock_sinks.get(inst, []):
        if child in clock_cells:
            found.update(sinks_below(child))
        elif child in unit:
            found[unit[child]] += 1
    memo[inst] = found
    return found

for inst in clock_cells:
    below = sinks_below(inst)
    unit[inst] = below.most_common(1)[0][0] if below else "(clock root)"


# --- registers and their enables -----------------------------------------------
def is_register(master):
    return re.match(r"sky130_fd_sc_hd__s?e?df", master) is not None and "dlclkp" not in master


def enable_root(net):
    polarity = 1
    seen = 0
    while net in net_driver and seen < 20:
        inst, _ = net_driver[net]
        k = kind(cells[inst])
        if not k.startswith(PASS_CELLS) or "A" not in pins_of[inst]:
            break
        if k.startswith(("inv", "clkinv")):
            polarity = -polarity
        net = pins_of[inst]["A"]
        seen += 1
    return net, polarity


registers = []
for name, master in cells.items():
    if not is_register(master):
        continue
    pins = pins_of[name]
    d = None
    root = ""
    if "DE" in pins:
        root, polarity = enable_root(pins["DE"])
        d = duty.get(name + ".DE")
        if d is None:
            sys.exit("power_breakdown: no activity on %s.DE" % name)
        root = ("!" if polarity < 0 else "") + root
    gated = False
    if "DE" not in pins and "CLK" in pins and pins["CLK"] in net_driver:
        gate, _ = net_driver[pins["CLK"]]
        gate_clock = pins_of[gate].get("CLK")
        if "sdlclkp" in cells[gate] and gate_clock in net_driver:
            gated = True
            root, polarity = enable_root(pins_of[gate]["GATE"])
            d = duty.get(gate + ".GATE")
            if d is None:
                sys.exit("power_breakdown: no activity on %s.GATE" % gate)
    internal, switching, leakage, total, _ = power[name]
    registers.append(dict(name=name, cell=short(master), unit=unit.get(name, "(top)"),
                          domain=domain.get(name, "(none)"), enable=root, duty=d, gated=gated,
                          internal=internal, total=total))


def enable_class(d):
    if d is None:
        return "no enable pin"
    if d < 0.001:
        return "never"
    if d < 0.10:
        return "rarely"
    if d < 0.90:
        return "half"
    return "nearly always"

CLASSES = ["never", "rarely", "half", "nearly always", "no enable pin"]


def category(name, master):
    if name in clock_cells:
        return "clock"
    if "sram" in master:
        return "macro"
    if is_register(master):
        return "register"
    if kind(master).startswith(("fill", "tap", "decap", "diode")) or name.startswith(("FILLER", "TAP", "PHY", "ANTENNA")):
        return "physical"
    return "logic"

CATS = ["register", "logic", "clock", "macro", "physical"]

by_unit = collections.defaultdict(lambda: collections.Counter())
by_domain = collections.defaultdict(lambda: collections.Counter())
count_unit = collections.Counter()
for name, master in cells.items():
    cat = category(name, master)
    w = power[name][3] * 1e3
    u = unit.get(name, "(none)") if cat != "physical" else "(physical)"
    dm = domain.get(name, "(none)") if cat != "physical" else "(physical)"
    by_unit[u][cat] += w
    by_domain[dm][cat] += w
    count_unit[u] += 1
total = sum(power[n][3] for n in cells) * 1e3


def table(title, rows):
    print(title)
    print("%-22s %8s %9s" % ("", "cells", "total_mW") + "".join(" %9s" % c for c in CATS))
    for key in sorted(rows, key=lambda k: -sum(rows[k].values())):
        r = rows[key]
        print("%-22s %8s %9.2f" % (key, count_unit.get(key, ""), sum(r.values())) + "".join(" %9.2f" % r[c] for c in CATS))
    print()

print("power of %d instances: %.2f mW, before the fixed power of each SRAM that the\n"
      "sign-off run adds to its figure\n" % (len(cells), total))
count_unit.clear()
for name, master in cells.items():
    cat = category(name, master)
    count_unit[unit.get(name, "(none)") if cat != "physical" else "(physical)"] += 1
table("by unit (mW)", by_unit)
count_unit.clear()
for name, master in cells.items():
    cat = category(name, master)
    count_unit[domain.get(name, "(none)") if cat != "physical" else "(physical)"] += 1
table("by clock domain (mW)", by_domain)

gated = [r for r in registers if r["gated"]]
print("registers behind group clock gates: %d, internal %.2f mW" % (len(gated), sum(r["internal"] for r in gated) * 1e3))
print()
print("registers by enable class: count / internal mW / estimated gateable mW (nothing further for registers already behind a gate)")
print("%-22s" % "unit" + "".join(" %24s" % c for c in CLASSES))
units = sorted({r["unit"] for r in registers})
for u in units:
    line = "%-22s" % u
    for c in CLASSES:
        rs = [r for r in registers if r["unit"] == u and enable_class(r["duty"]) == c]
        gate = sum(r["internal"] * (1 - r["duty"]) for r in rs if r["duty"] is not None and not r["gated"]) * 1e3
        line += " %24s" % ("%d/%.2f/%.2f" % (len(rs), sum(r["internal"] for r in rs) * 1e3, gate))
    print(line)
line = "%-22s" % "all"
for c in CLASSES:
    rs = [r for r in registers if enable_class(r["duty"]) == c]
    gate = sum(r["internal"] * (1 - r["duty"]) for r in rs if r["duty"] is not None and not r["gated"]) * 1e3
    line += " %24s" % ("%d/%.2f/%.2f" % (len(rs), sum(r["internal"] for r in rs) * 1e3, gate))
print(line)
print()

groups = collections.defaultdict(list)
for r in registers:
    if r["duty"] is not None and not r["gated"]:
        groups[(r["unit"], r["domain"], r["enable"])].append(r)
print("enable groups of 8 registers or more not behind a gate, by estimated gateable power")
print("%-20s %-8s %-34s %5s %7s %9s %9s" % ("unit", "domain", "enable net", "regs", "duty", "int_mW", "gate_mW"))
ranked = sorted(groups.items(), key=lambda kv: -sum(r["internal"] * (1 - r["duty"]) for r in kv[1]))
for (u, dm, en), rs in ranked:
    if len(rs) < 8:
        continue
    mean_duty = sum(r["duty"] for r in rs) / len(rs)
    print("%-20s %-8s %-34s %5d %7.4f %9.3f %9.3f" % (
        u, dm, en[:34], len(rs), mean_duty, sum(r["internal"] for r in rs) * 1e3,
        sum(r["internal"] * (1 - r["duty"]) for r in rs) * 1e3))

if out_csv:
    with open(out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "cell", "unit", "domain", "gated", "enable", "duty", "internal_mw", "total_mw"])
        for r in sorted(registers, key=lambda r: r["name"]):
            writer.writerow([r["name"], r["cell"], r["unit"], r["domain"], int(r["gated"]), r["enable"],
                             "" if r["duty"] is None else "%.6f" % r["duty"],
                             "%.5f" % (r["internal"] * 1e3), "%.5f" % (r["total"] * 1e3)])
