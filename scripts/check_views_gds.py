"""Hand-off GDS against the LEF abstract: top cell, die size, and every pin's label on its layer."""

import os
import re
import sys

import klayout.db as db

lef_file, gds_file = sys.argv[1], sys.argv[2]
lyt_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
failures = []

# LEF: macro name, size and each pin's shapes by layer
with open(lef_file) as text:
    lef = text.read()
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not macro or not size:
    sys.exit(f"check_views_gds: no MACRO or SIZE in {lef_file}")
design = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    shapes = {}
    for port in re.findall(r"PORT(.*?)END", body, re.S):
        layer = None
        for line in port.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.setdefault(layer, []).append(db.DBox(*map(float, words[1:5])))
    pins[name] = shapes
if not pins:
    sys.exit(f"check_views_gds: no PIN in {lef_file}")

# Layer numbers from the kit's KLayout technology (LEF/DEF layer map)
with open(lyt_file) as text:
    layer_map = dict(re.findall(r"'(\S+) : (\d+/\d+)'", text.read()))
if "DIEAREA" not in layer_map:
    sys.exit(f"check_views_gds: no DIEAREA layer in {lyt_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    sys.exit(f"check_views_gds: no cell {design} in {gds_file}")
if [cell.name for cell in layout.top_cells()] != [design]:
    failures.append(f"top cells are {[cell.name for cell in layout.top_cells()]}, not only {design}")


def layer_index(name):
    number, datatype = map(int, layer_map[name].split("/"))
    return layout.find_layer(number, datatype)


# Die: the DIEAREA outline and the cell's extent both equal the LEF's size
die_layer = layer_index("DIEAREA")
die = top.dbbox(die_layer) if die_layer is not None else db.DBox()
expected = db.DBox(0, 0, width, height)
if die != expected:
    failures.append(f"die outline {die} differs from the LEF's {expected}")
if top.dbbox() != expected:
    failures.append(f"cell extent {top.dbbox()} differs from the LEF's {expected}")

# Pin labels: each LEF pin is named by a label on its layer, inside its shape,
# and has a pin shape there; no label names a pin that the LEF lacks
labels = {}
for layer in {layer for shapes in pins.values() for layer in shapes}:
    index = layer_index(f"{layer}.LABEL")
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer, shape.dtext.trans.disp.to_p()))

unlabelled = []
for name, shapes in sorted(pins.items()):
    found = False
    for layer, position in labels.get(name, []):
        boxes = [box.enlarged(0.001, 0.001) for box in shapes.get(layer, [])]
        if not any(box.contains(position) for box in boxes):
            continue
        pin_layer = layer_index(f"{layer}.PIN")
        probe = db.DBox(position, position).enlarged(0.001, 0.001).to_itype(layout.dbu)
        if pin_layer is not None and not top.begin_shapes_rec_touching(pin_layer, probe).at_end():
            found = True
            break
    if not found:
        unlabelled.append(name)
if unlabelled:
    failures.append(f"{len(unlabelled)} LEF pins have no label and pin shape at their place in the GDS: {', '.join(unlabelled[:10])}")
extra = sorted(set(labels) - set(pins))
if extra:
    failures.append(f"{len(extra)} GDS labels name no LEF pin: {', '.join(extra[:10])}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_views_gds: PASS, {design} {width} x {height} um, {len(pins)} pins labelled on their layers")
