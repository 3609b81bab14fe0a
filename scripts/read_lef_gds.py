# ----------------------------------------------------------------------------
# read_lef_gds.py  Hand-off abstract against layout and kit rules
# ----------------------------------------------------------------------------
# Run: $PYTHON_EXE scripts/read_lef_gds.py HANDOFF_DIR [TOP]
# Env: TECH_LEF (default from PDK_ROOT)

import os
import sys
from collections import Counter, defaultdict

import klayout.db as db

from lef_views import read_layer_rules, read_macros

handoff = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "heze_demod"
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
tech_lef = os.environ.get("TECH_LEF",
                          f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")

# sky130 metals: GDS layer, drawing, pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"

faults = []


def fault(text):
    faults.append(text)
    print("FAIL  " + text)


def finish():
    print(f"read_lef_gds: {len(faults)} mismatches")
    sys.exit(1 if faults else 0)


# ============================================================================
# Kit rules
# ============================================================================

rules = read_layer_rules(tech_lef)
for layer in SIGNAL_LAYERS:
    rule = rules.get(layer, {})
    if rule.get("width") is None or rule.get("spacing") is None:
        fault(f"{layer}: no minimum width and spacing read from {tech_lef}")
if faults:
    finish()
print("rules: " + ", ".join(f"{layer} width {rules[layer]['width']} spacing {rules[layer]['spacing']}"
                            for layer in SIGNAL_LAYERS))

# ============================================================================
# LEF
# ============================================================================

lef_path = f"{handoff}/{top_name}.lef"
lef = read_macros(lef_path).get(top_name)
if lef is None or lef["size"] is None:
    fault(f"{lef_path} has no macro {top_name} with a size")
    finish()
width, height = lef["size"]
signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
print(f"lef: {top_name} {width} x {height} um, {len(signal_pins)} signal pins, "
      f"supply pins {' '.join(sorted(supply_pins))}")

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
        if layer not in SIGNAL_LAYERS:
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
    finish()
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
# Pin openings on li1 to met4
# ============================================================================

outline_box = db.Box(0, 0, round(width / dbu), round(height / dbu))
outline_region = db.Region(outline_box)


def um2(region):
    return region.area() * dbu * dbu


def obstructions(layer):
    region = db.Region()
    for box in lef["obs"].get(layer, []):
        region.insert(to_box(box))
    return region.merged()


def gds_metal(layer, box, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(METALS[layer], datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    region.remove_properties()
    return region.merged()


# Each pin's opening is its shape widened by the layer's spacing and clipped
# to the outline. The GDS metal that overlaps an opening must all belong to
# the pin, so the rest of the routed block is hidden only where obstructed.
# Net names come in as shape properties and would keep a via from merging
# with its wire, so they are removed first.
table = []
for layer in SIGNAL_LAYERS:
    spacing = round(rules[layer]["spacing"] / dbu)
    min_width = round(rules[layer]["width"] / dbu)
    blocked = obstructions(layer)
    openings = db.Region()
    crowded = []
    crowded_area = 0.0
    hidden = []
    hidden_area = 0.0
    for name, pin in sorted(signal_pins.items()):
        for pin_layer, box in pin["shapes"]:
            if pin_layer != layer:
                continue
            shape = to_box(box)
            opening = shape.enlarged(spacing, spacing) & outline_box
            openings.insert(opening)
            if min(shape.width(), shape.height()) < min_width:
                fault(f"{name}: {layer} pin {min(shape.width(), shape.height()) * dbu:.3f} um wide, "
                      f"below the minimum width {rules[layer]['width']} um")
            inside = blocked & db.Region(opening)
            if not inside.is_empty():
                crowded.append(name)
                crowded_area += um2(inside)
            foreign = (gds_metal(layer, opening, (DRAWING_DATATYPE, PIN_DATATYPE))
                       .overlapping(db.Region(opening)).not_interacting(db.Region(shape)))
            if not foreign.is_empty():
                hidden.append(name)
                hidden_area += um2(foreign & db.Region(opening))
    if crowded:
        fault(f"{layer}: obstruction within the {rules[layer]['spacing']} um spacing of {len(crowded)} pins "
              f"({crowded_area:.2f} um2), {' '.join(crowded[:4])}")
    if hidden:
        fault(f"{layer}: {len(hidden)} openings hold GDS metal not connected to their pin "
              f"({hidden_area:.3f} um2), {' '.join(hidden[:4])}")
    loose = outline_region - blocked - openings
    if not loose.is_empty():
        spot = loose.bbox()
        fault(f"{layer}: {um2(loose):.3f} um2 open away from every pin, "
              f"within ({spot.left * dbu:.3f}, {spot.bottom * dbu:.3f}; {spot.right * dbu:.3f}, {spot.top * dbu:.3f})")
    table.append((layer, len(lef["obs"].get(layer, [])), um2(blocked) / um2(outline_region) * 100,
                  um2(outline_region - blocked), um2(loose), openings.count()))

# ============================================================================
# Supply layer
# ============================================================================

# met5 is open between the straps. Each strap is obstructed but for its
# supply pins, so obstructions and pins together cover exactly the GDS's
# met5 drawing, vias included.
blocked = obstructions(SUPPLY_LAYER)
over_pins = blocked & supply_lef
if not over_pins.is_empty():
    fault(f"{SUPPLY_LAYER}: obstruction over the supply pins ({um2(over_pins):.1f} um2)")
drawn_index = layout.find_layer(METALS[SUPPLY_LAYER], DRAWING_DATATYPE)
if drawn_index is None:
    fault(f"GDS has no {SUPPLY_LAYER} drawing")
    finish()
drawn = db.Region(top.begin_shapes_rec(drawn_index))
drawn.remove_properties()
drawn.merge()
covered = (blocked + supply_lef).merged()
extra = covered - drawn
missing = drawn - covered
print(f"supply layer: GDS {SUPPLY_LAYER} {um2(drawn):.0f} um2, LEF obstruction and pins {um2(covered):.0f} um2, "
      f"LEF only {um2(extra):.1f} um2, GDS only {um2(missing):.1f} um2")
if not extra.is_empty():
    fault(f"{SUPPLY_LAYER}: {um2(extra):.1f} um2 obstructed or pin where the GDS has no {SUPPLY_LAYER}")
if not missing.is_empty():
    fault(f"{SUPPLY_LAYER}: {um2(missing):.1f} um2 of GDS {SUPPLY_LAYER} in {missing.count()} pieces "
          f"neither obstructed nor pin")
table.append((SUPPLY_LAYER, len(lef["obs"].get(SUPPLY_LAYER, [])), um2(blocked) / um2(outline_region) * 100,
              um2(outline_region - blocked), um2(outline_region - covered), supply_lef.count()))

# ============================================================================
# Summary
# ============================================================================

print(f"obstructions ({os.path.getsize(lef_path) / 1e3:.0f} kB LEF):")
print(f"  {'layer':<6} {'rects':>6} {'obstructed':>11} {'open um2':>12} {'no pin um2':>12} {'pins':>5}")
for layer, rects, share, open_area, loose_area, pins in table:
    print(f"  {layer:<6} {rects:>6} {share:>10.3f}% {open_area:>12.1f} {loose_area:>12.3f} {pins:>5}")

finish()
