# ----------------------------------------------------------------------------
# read_lef_gds.py  Hand-off abstract against layout and netlist ports
# ----------------------------------------------------------------------------
# Run: $PYTHON_EXE scripts/read_lef_gds.py HANDOFF_DIR [TOP]

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

handoff = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "heze_demod"

# sky130 metals: GDS layer, pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"

faults = []


def fault(text):
    faults.append(text)
    print("FAIL  " + text)


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list), "size": None}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"][layer].append(box)
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
    return macro


lef = read_lef(f"{handoff}/{top_name}.lef")
width, height = lef["size"]
signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
print(f"lef: {top_name} {width} x {height} um, {len(signal_pins)} signal pins, "
      f"supply pins {' '.join(sorted(supply_pins))}")

# ============================================================================
# Netlist ports
# ============================================================================

# Port declarations come first in the written netlist, so reading stops at
# the first line after them
ports = {}
buses = {}
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
with open(f"{handoff}/{top_name}.v") as netlist:
    started = False
    for line in netlist:
        match = declaration.match(line)
        if match:
            started = True
            direction, msb, lsb, name = match.groups()
            direction = direction.upper()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                buses[name] = high - low + 1
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif started and line.strip() and not line.strip().startswith("//"):
            break
print(f"netlist: {len(ports)} port bits, {len(buses)} buses")

# ============================================================================
# Names, directions and bus widths
# ============================================================================

for name in sorted(set(ports) - set(signal_pins)):
    fault(f"port {name} of the netlist has no LEF pin")
for name in sorted(set(signal_pins) - set(ports)):
    fault(f"LEF pin {name} is no port of the netlist")
for name in sorted(set(ports) & set(signal_pins)):
    if ports[name] != signal_pins[name]["direction"]:
        fault(f"{name}: netlist {ports[name]}, LEF {signal_pins[name]['direction']}")

lef_buses = Counter(name.split("[")[0] for name in signal_pins if "[" in name)
for bus, count in sorted(buses.items()):
    if lef_buses.get(bus) != count:
        fault(f"bus {bus}: netlist {count} bits, LEF {lef_buses.get(bus, 0)}")

# ============================================================================
# Sides and layers
# ============================================================================

def side(box):
    x0, y0, x1, y1 = box
    found = []
    if x0 <= 0.0:
        found.append("west")
    if x1 >= width:
        found.append("east")
    if y0 <= 0.0:
        found.append("south")
    if y1 >= height:
        found.append("north")
    return "+".join(found) if found else "inside"


placement = Counter()
groups = defaultdict(Counter)
for name, pin in sorted(signal_pins.items()):
    if len(pin["shapes"]) != 1:
        fault(f"{name}: {len(pin['shapes'])} LEF shapes, one expected")
    for layer, box in pin["shapes"]:
        where = side(box)
        if where == "inside":
            fault(f"{name}: LEF shape on {layer} does not reach the outline")
        if layer not in OBSTRUCTED:
            fault(f"{name}: pin on {layer}, a signal layer expected")
        placement[(where, layer)] += 1
        groups[name.split("[")[0]][(where, layer)] += 1

print("pins by side and layer:")
for (where, layer), count in sorted(placement.items()):
    print(f"  {where:<12} {layer:<6} {count:>4}")
print("ports by side and layer:")
for group, places in sorted(groups.items()):
    text = ", ".join(f"{where} {layer} x{count}" for (where, layer), count in sorted(places.items()))
    print(f"  {group:<12} {text}")

for name, pin in sorted(supply_pins.items()):
    layers = sorted({layer for layer, _ in pin["shapes"]})
    print(f"  {name:<12} {pin['use'].lower()}, {len(pin['shapes'])} rects on {' '.join(layers)}")
    if layers != [SUPPLY_LAYER]:
        fault(f"supply pin {name} on {' '.join(layers)}, {SUPPLY_LAYER} only expected")

# ============================================================================
# GDS pins and labels
# ============================================================================

layout = db.Layout()
layout.read(f"{handoff}/{top_name}.gds")
top = layout.cell(top_name)
if top is None:
    fault(f"GDS has no cell {top_name}")
    sys.exit(1)
dbu = layout.dbu


def to_box(box):
    return db.Box(*[round(value / dbu) for value in box])


gds_pins = defaultdict(list)
for layer, number in METALS.items():
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    label_index = layout.find_layer(number, LABEL_DATATYPE)
    if label_index is None:
        continue
    shapes = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
    for text in top.shapes(label_index).each(db.Shapes.STexts):
        point = text.text.trans.disp
        hits = [polygon.bbox() for polygon in shapes.each() if polygon.bbox().contains(db.Point(point.x, point.y))]
        gds_pins[text.text.string].append((layer, hits))

outline = top.bbox()
print(f"gds: {top_name} {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, "
      f"{sum(len(labels) for labels in gds_pins.values())} pin labels")
if (outline.width(), outline.height()) != (round(width / dbu), round(height / dbu)):
    fault(f"GDS outline {outline} differs from the LEF size {width} x {height}")

for name in sorted(set(gds_pins) - set(lef["pins"])):
    fault(f"GDS label {name} is no LEF pin")
matched = 0
for name, pin in sorted(signal_pins.items()):
    labels = gds_pins.get(name)
    if not labels:
        fault(f"{name}: no GDS label")
        continue
    for layer, box in pin["shapes"]:
        wanted = to_box(box)
        if not any(label_layer == layer and wanted in hits for label_layer, hits in labels):
            found = "; ".join(f"{label_layer} {[str(hit) for hit in hits]}" for label_layer, hits in labels)
            fault(f"{name}: LEF {layer} {wanted} not under its GDS label ({found})")
        else:
            matched += 1
print(f"gds: {matched} signal pin shapes match the LEF on layer and box")

for name, pin in sorted(supply_pins.items()):
    if not any(label_layer == SUPPLY_LAYER and hits for label_layer, hits in gds_pins.get(name, [])):
        fault(f"supply {name}: no GDS label on a {SUPPLY_LAYER} pin shape")

# Supply shapes: the LEF's rectangles against the GDS's met5 pin shapes
supply_lef = db.Region()
for pin in supply_pins.values():
    for layer, box in pin["shapes"]:
        if layer == SUPPLY_LAYER:
            supply_lef.insert(to_box(box))
supply_gds = db.Region(top.shapes(layout.find_layer(METALS[SUPPLY_LAYER], PIN_DATATYPE)))
difference = (supply_lef ^ supply_gds).merged()
print(f"supply: LEF {supply_lef.merged().area() * dbu * dbu:.0f} um2 on {SUPPLY_LAYER}, "
      f"GDS pins {supply_gds.merged().area() * dbu * dbu:.0f} um2, "
      f"differing {difference.area() * dbu * dbu:.0f} um2")
if not difference.is_empty():
    fault(f"supply shapes of LEF and GDS differ by {difference.area() * dbu * dbu:.0f} um2")

# Layers of the top cell that the kit's map does not name
known = set(METALS.values()) | {64, 65, 66, 78, 81, 93, 94, 95, 122, 125, 235}
stray = sorted({(info.layer, info.datatype) for info in
                (layout.get_info(index) for index in layout.layer_indexes())
                if info.layer not in known and not top.shapes(layout.find_layer(info)).is_empty()})
for layer, datatype in stray:
    count = top.shapes(layout.find_layer(layer, datatype)).size()
    fault(f"GDS top cell has {count} shapes on {layer}/{datatype}, a layer outside the kit's metals")

# ============================================================================
# Obstructions
# ============================================================================

area = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
pins_by_layer = defaultdict(db.Region)
for name, pin in lef["pins"].items():
    for layer, box in pin["shapes"]:
        pins_by_layer[layer].insert(to_box(box))

print("obstructions:")
print(f"  {'layer':<6} {'obstructed':>12} {'open':>10} {'over pins':>10}")
for layer in ["li1"] + OBSTRUCTED + [SUPPLY_LAYER]:
    blocked = db.Region()
    for box in lef["obs"].get(layer, []):
        blocked.insert(to_box(box))
    blocked.merge()
    open_area = (area - blocked - pins_by_layer[layer]).merged()
    covered_pins = (blocked & pins_by_layer[layer]).merged()
    share = blocked.area() / area.area() * 100
    print(f"  {layer:<6} {share:>11.2f}% {open_area.area() * dbu * dbu:>8.1f}um2 "
          f"{covered_pins.area() * dbu * dbu:>8.2f}um2")
    if layer in OBSTRUCTED:
        if not open_area.is_empty():
            fault(f"{layer}: {open_area.area() * dbu * dbu:.1f} um2 of the area is neither obstructed nor pin")
        if not covered_pins.is_empty():
            fault(f"{layer}: obstruction covers {covered_pins.count()} pin shapes "
                  f"({covered_pins.area() * dbu * dbu:.2f} um2)")
    elif layer == SUPPLY_LAYER and not covered_pins.is_empty():
        fault(f"{layer}: obstruction covers the supply pins ({share:.0f}% of the area obstructed)")

print(f"read_lef_gds: {len(faults)} mismatches")
sys.exit(1 if faults else 0)
