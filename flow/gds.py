# ----------------------------------------------------------------------------
# gds.py  Stream the final DEF to GDS with the cell layouts
# ----------------------------------------------------------------------------
# Run: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out_file=GDS
#      -rd tech_file=LYT -rd lef_files="A.lef B.lef" -rd gds_files="A.gds B.gds"

import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)

# LEF paths are given in full, since the technology counts them from the
# DEF's folder
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

# Placement blockages guide the placer only and have no mask layer
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell and SRAM layouts replace the LEF abstracts of the same name
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, stream_options)

# Library cells that the design does not use are dropped. Pruning keeps
# the children that the design shares with a dropped cell, since the cell
# library's spare cell macro holds inv_2, conb_1, nand2_2 and nor2_2.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Pins on datatype 16 are copied to the drawing datatype 20, so that wires
# of the parent that end on a pin reach metal
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(out_file)
print("gds: wrote %s, %d cells under %s" % (out_file, len(top.called_cells()), top.name))
