"""Stream the final DEF to GDS with the cells' and macros' layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) the decks and the top read as drawing (20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEFs relative to the DEF's folder, and reads any other
# LEF found there, so the list is given in full and nothing else is read.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Cells other than the top and the router's vias hold LEF abstracts: clear them, so
# that the real layouts fill them when the GDS files are read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is placed nowhere")
        errors += 1

copied = 0
for name, number in PIN_LAYERS.items():
    pins = merged.find_layer(number, 16)
    if pins is None:
        continue
    drawing = merged.layer(number, 20)
    for shape in merged_top.shapes(pins).each():
        if not shape.is_text():
            merged_top.shapes(drawing).insert(shape)
            copied += 1
print(f"stream_gds: {copied} pin shapes copied to drawing")
if copied == 0:
    errors += 1
    print("stream_gds: no pin shapes found on the top cell")

if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")
merged.write(args.out)
print(f"stream_gds: wrote {args.out}")
