"""Read the block's LEF abstract with KLayout and check it against the routed GDS."""

import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the sky130 routing and cut layers (drawing 20 or 44, pin 16, label 5)
DRAWING = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
# Widest spacing of each metal: the obstruction may stand back this far from a pin, and no further.
SPACING = {"li1": 0.17, "met1": 0.28, "met2": 0.28, "met3": 0.4, "met4": 0.4, "met5": 1.6}
MIN_SPACING = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--floorplan", required=True, help="floorplan figures: die size and notch corner")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_lef: FAIL {message}")


def um(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


start = time.time()
figures = {}
with open(args.floorplan) as stream:
    for line in stream:
        name, value = line.split()
        figures[name] = float(value)

# Abstract, read by KLayout's LEF reader
abstract = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [args.tech_lef]
options.lefdef_config.produce_pin_props = True
options.lefdef_config.pin_property_name = "pin"
abstract.read(args.lef, options)
macro = abstract.cell(args.top)
if macro is None:
    sys.exit(f"check_lef: no macro {args.top} in {args.lef}")
dbu = abstract.dbu


def abstract_layer(name, purpose):
    index = abstract.find_layer(f"{name}.{purpose}")
    return None if index is None else index


lef_pins = {}
for metal in METALS:
    index = abstract_layer(metal, "PIN")
    if index is None:
        continue
    for shape in macro.shapes(index).each():
        name = shape.property("pin")
        if name is None:
            fail(f"pin shape {um(shape.bbox(), dbu)} on {metal} has no pin name")
            continue
        lef_pins.setdefault(name, set()).add((metal, shape.bbox()))

# Size
die = db.Box(0, 0, round(figures["die_width"] / dbu), round(figures["die_height"] / dbu))
outline = abstract.find_layer("OUTLINE")
size = macro.bbox_per_layer(outline) if outline is not None else db.Box()
if size != die:
    fail(f"SIZE {um(size, dbu)} is not the die {um(die, dbu)}")
notch = db.Box(round(figures["notch_left"] / dbu), round(figures["notch_bottom"] / dbu), die.right, die.top)
l_shape = db.Region(die) - db.Region(notch)

# Routed layout, pins named by the label inside each pin shape
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check_lef: no cell {args.top} in {args.gds}")
if abs(layout.dbu - dbu) > 1e-9:
    sys.exit(f"check_lef: database units differ, GDS {layout.dbu} and LEF {dbu}")

gds_pins = {}
unnamed = {}
for metal in METALS:
    number = DRAWING[metal][0]
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if pin_index is None:
        continue
    label_index = layout.find_layer(number, LABEL_DATATYPE)
    labels = [] if label_index is None else [s for s in top.shapes(label_index).each() if s.is_text()]
    for shape in top.shapes(pin_index).each():
        if shape.is_text():
            continue
        box = shape.bbox()
        names = {label.text_string for label in labels if box.contains(label.text_pos)}
        if len(names) > 1:
            fail(f"pin shape {um(box, dbu)} on {metal} holds labels {sorted(names)}")
        elif names:
            gds_pins.setdefault(names.pop(), set()).add((metal, box))
        else:
            unnamed.setdefault(metal, []).append(box)

# A net's label stands on one of its shapes only, so the unlabelled supply straps are named
# through their connection over met4 and via4.
if unnamed:
    tracer = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    tracer.name_property = None
    traced = {}
    for metal in ["met4", "via4", "met5"]:
        number, datatype = DRAWING[metal]
        traced[metal] = tracer.make_layer(layout.layer(number, datatype), metal)
    pins5 = tracer.make_layer(layout.layer(72, PIN_DATATYPE), "met5_pin")
    labels5 = tracer.make_text_layer(layout.layer(72, LABEL_DATATYPE), "met5_label")
    tracer.connect(traced["met4"])
    tracer.connect(traced["met5"])
    tracer.connect(pins5)
    tracer.connect(traced["met4"], traced["via4"])
    tracer.connect(traced["via4"], traced["met5"])
    tracer.connect(traced["met5"], pins5)
    tracer.connect(pins5, labels5)
    tracer.connect(traced["met5"], labels5)
    tracer.extract_netlist()
    for metal, boxes in unnamed.items():
        for box in boxes:
            net = tracer.probe_net(pins5, box.center()) if metal == "met5" else None
            if net is None or not net.expanded_name() or net.expanded_name().startswith("$"):
                fail(f"pin shape {um(box, dbu)} on {metal} has no label and reaches none")
                continue
            gds_pins.setdefault(net.expanded_name(), set()).add((metal, box))

# Pins: name, layer and shape
for name in sorted(set(lef_pins) | set(gds_pins)):
    if name not in gds_pins:
        fail(f"pin {name} is in the abstract but has no pin shape in the GDS")
        continue
    if name not in lef_pins:
        fail(f"pin {name} has pin shapes in the GDS but is not in the abstract")
        continue
    for metal, box in sorted(lef_pins[name] - gds_pins[name]):
        fail(f"pin {name}: abstract shape {metal} {um(box, dbu)} is not a GDS pin shape")
    for metal, box in sorted(gds_pins[name] - lef_pins[name]):
        fail(f"pin {name}: GDS pin shape {metal} {um(box, dbu)} is not in the abstract")
shape_count = sum(len(shapes) for shapes in gds_pins.values())

# Pin shapes drawn too, so that the top's wires connect to them
for name, shapes in gds_pins.items():
    for metal, box in shapes:
        index = layout.find_layer(*DRAWING[metal])
        drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box))
        if not (db.Region(box) - drawn).is_empty():
            fail(f"pin {name}: {metal} {um(box, dbu)} is on datatype {PIN_DATATYPE} but not drawn")

# Obstructions: the whole L on every layer, the notch open, and only pin access left out
obstructed_layers = 0
foreign_count = 0
for layer, (number, datatype) in DRAWING.items():
    index = abstract_layer(layer, "OBS")
    obstruction = db.Region() if index is None else db.Region(macro.begin_shapes_rec(index))
    obstruction.merge()
    pins = db.Region([box for shapes in lef_pins.values() for metal, box in shapes if metal == layer])
    if obstruction.is_empty():
        fail(f"{layer}: no obstruction")
        continue
    obstructed_layers += 1
    if not (obstruction & db.Region(notch)).is_empty():
        fail(f"{layer}: obstruction reaches into the notch")
    if not (obstruction - l_shape).is_empty():
        fail(f"{layer}: obstruction outside the L")
    if not (obstruction & pins).is_empty():
        fail(f"{layer}: obstruction covers a pin")
    # Open parts of the L: signal pins stand back by at most the spacing, supply straps keep
    # their band across the L.
    allowed = db.Region()
    for shapes in lef_pins.values():
        for metal, box in shapes:
            if metal != layer:
                continue
            space = round(SPACING[layer] / dbu)
            if metal == "met5":
                allowed.insert(db.Box(die.left, box.bottom - space, die.right, box.top + space)
                               if box.width() >= box.height() else
                               db.Box(box.left - space, die.bottom, box.right + space, die.top))
            else:
                allowed.insert(box.enlarged(space, space))
    open_area = l_shape - obstruction
    beyond = open_area - allowed
    if not beyond.is_empty():
        first = next(iter(beyond.each()))
        fail(f"{layer}: {beyond.count()} open areas of the L away from any pin, first {um(first.bbox(), dbu)}")
    # Drawn shapes of the routed layout in the open parts: the pin's own metal, or other metal
    # at least the minimum spacing from the pin, so that a top wire drawn over the pin is legal.
    open_area.merge()
    drawn = layout.find_layer(number, datatype)
    if drawn is None:
        continue
    in_notch = db.Region(db.RecursiveShapeIterator(layout, top, drawn, db.Region(notch), False)) & db.Region(notch)
    if not in_notch.is_empty():
        fail(f"{layer}: {in_notch.count()} drawn shapes of the layout in the notch")
    if open_area.is_empty():
        continue
    iterator = db.RecursiveShapeIterator(layout, top, drawn, open_area, False)
    foreign = db.Region(iterator).not_interacting(pins) & open_area
    close = foreign & pins.sized(round(MIN_SPACING.get(layer, 0) / dbu) - 1)
    if not close.is_empty():
        first = next(iter(close.each()))
        fail(f"{layer}: {close.count()} drawn shapes of other nets in pin access areas closer than "
             f"{MIN_SPACING[layer]} um to a pin, first {um(first.bbox(), dbu)}")
    foreign_count += foreign.count()

print(f"check_lef: {len(lef_pins)} pins in the abstract, {len(gds_pins)} in the GDS, "
      f"{shape_count} GDS pin shapes, {obstructed_layers} layers obstructed, {foreign_count} pieces of "
      f"other nets' metal in pin access areas, all at least the minimum spacing from the pin "
      f"({time.time() - start:.0f} s)")
if failures:
    print(f"check_lef: FAIL, {len(failures)} mismatches")
    sys.exit(1)
print("check_lef: PASS")
