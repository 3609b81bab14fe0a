#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py  Placed cells coloured by unit
# ----------------------------------------------------------------------------

# Registers keep their unit's instance name after synthesis, the logic cells
# do not. Each unnamed cell takes the unit that most of its neighbours hold,
# over nets of up to MAX_FANOUT pins, repeated until no label changes, so the
# colours show where each unit's logic sits and not only its registers.
#
# unit_picture.py DEF OUT.png LEF...

import collections
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PatchCollection
from matplotlib.patches import Rectangle

MAX_FANOUT = 24

# Units as the floorplan names them
GROUPS = [
    ("adc_capture",      ["u_adc_capture", "u_sample_fifo", "u_adc_control"], "#e6194b"),
    ("timing_recovery",  ["u_timing_recovery"],                               "#f58231"),
    ("frame_sync",       ["u_frame_sync"],                                    "#ffe119"),
    ("pl_descrambler",   ["u_pl_descrambler"],                                "#bfef45"),
    ("carrier_recovery", ["u_carrier_recovery"],                              "#3cb44b"),
    ("equalizer",        ["u_equalizer"],                                     "#42d4f4"),
    ("output_buffer",    ["u_output_buffer", "u_symbol_fifo", "u_decoder_link",
                          "u_dec_control"],                                   "#4363d8"),
    ("bbf_passthrough",  ["u_bbf_passthrough"],                               "#911eb4"),
    ("apb and control",  ["u_apb_regs", "u_config_shadow", "u_status_snapshot",
                          "u_dsp_control"],                                   "#f032e6"),
]

def_file, out_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Cell sizes and the macros' pin centres
sizes = {}
pin_centres = {}
for lef in lef_files:
    name = pin = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and len(words) >= 5 and words[0] == "RECT" and (name, pin) not in pin_centres:
            pin_centres[(name, pin)] = ((float(words[1]) + float(words[3])) / 2,
                                        (float(words[2]) + float(words[4])) / 2)

# Components and nets
text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in
       re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    cells[name.replace("\\", "")] = (master, float(x) / units_per_um, float(y) / units_per_um, orient)
nets_text = text[text.index("\nNETS"):text.index("END NETS")]
net_members = []
net_pins = []
for net in nets_text.split(";"):
    pins = [(m.replace("\\", ""), p.replace("\\", "")) for m, p in re.findall(r"\( (\S+) (\S+) \)", net)]
    members = [m for m, _ in pins if m != "PIN"]
    if 2 <= len(members) <= MAX_FANOUT:
        net_members.append(members)
    net_pins.append(pins)

prefix_group = {prefix: index for index, (_, prefixes, _) in enumerate(GROUPS) for prefix in prefixes}
label = {}
for name in cells:
    prefix = name.split(".")[0]
    if prefix in prefix_group:
        label[name] = prefix_group[prefix]

# Label propagation over the nets
neighbours = collections.defaultdict(list)
for members in net_members:
    for member in members:
        neighbours[member].extend(m for m in members if m != member)
fixed = set(label)
for step in range(50):
    changed = 0
    for name in cells:
        if name in fixed or name not in neighbours:
            continue
        votes = collections.Counter(label[m] for m in neighbours[name] if m in label)
        if votes:
            best = votes.most_common(1)[0][0]
            if label.get(name) != best:
                label[name] = best
                changed += 1
    if changed == 0:
        break

# Picture
figure, axes = plt.subplots(figsize=(12, 12 * (die[3] - die[1]) / (die[2] - die[0]) + 0.8))
boxes = collections.defaultdict(list)
macros = []
for name, (master, x, y, orient) in cells.items():
    width, height = sizes.get(master, (0.46, 2.72))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if width > 100:
        macros.append(Rectangle((x, y), width, height))
        axes.text(x + width / 2, y + height / 2, name.split(".")[-2], ha="center", va="center", fontsize=8)
    elif name in label:
        boxes[label[name]].append(Rectangle((x, y), width, height))
axes.add_collection(PatchCollection(macros, facecolor="#d0d0d0", edgecolor="#606060"))
for index, (title, _, colour) in enumerate(GROUPS):
    axes.add_collection(PatchCollection(boxes[index], facecolor=colour, edgecolor="none"))
    axes.plot([], [], "s", color=colour, label=title)
axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.08), ncol=5, fontsize=8, frameon=False)
figure.savefig(out_file, dpi=90, bbox_inches="tight")

# Where each unit sits
print("%-18s %7s %9s %9s %9s %9s %9s %9s" % ("unit", "cells", "x_mean", "y_mean", "x_10%", "x_90%", "y_10%", "y_90%"))
for index, (title, _, _) in enumerate(GROUPS):
    points = sorted((cells[n][1], cells[n][2]) for n in cells if label.get(n) == index)
    if not points:
        print("%-18s %7d" % (title, 0))
        continue
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    count = len(points)
    print("%-18s %7d %9.0f %9.0f %9.0f %9.0f %9.0f %9.0f" % (
        title, count, sum(xs) / count, sum(ys) / count,
        xs[count // 10], xs[9 * count // 10], ys[count // 10], ys[9 * count // 10]))
unlabelled = sum(1 for n, c in cells.items() if n not in label and sizes.get(c[0], (0, 0))[0] < 100
                 and not c[0].startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill")))
print("unlabelled cells", unlabelled)

# Signal nets of each macro, by half-perimeter length
def pin_location(member, pin):
    master, x, y, orient = cells[member]
    width, height = sizes.get(master, (0.46, 2.72))
    if (master, pin) not in pin_centres:
        return (x + width / 2, y + height / 2)
    px, py = pin_centres[(master, pin)]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return (x + px, y + py)

macro_lengths = collections.defaultdict(list)
for pins in net_pins:
    inside = [(m, p) for m, p in pins if m != "PIN" and m in cells]
    macros_here = [m for m, _ in inside if sizes.get(cells[m][0], (0, 0))[0] > 100]
    if not macros_here or len(inside) > MAX_FANOUT:
        continue
    points = [pin_location(m, p) for m, p in inside]
    length = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
    for macro in set(macros_here):
        macro_lengths[macro].append(length)
print()
print("%-40s %5s %9s %9s" % ("macro", "nets", "mean_um", "max_um"))
for macro in sorted(macro_lengths):
    lengths = macro_lengths[macro]
    print("%-40s %5d %9.0f %9.0f" % (macro, len(lengths), sum(lengths) / len(lengths), max(lengths)))
