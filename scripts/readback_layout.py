# Hand-off LEF against GDS

import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

lef_path, gds_path, report_path = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= 20:
        print(f"readback: {text}")


# Read the kit's layer numbers
# The GDS carries each metal's pins and labels on datatypes of their own,
# and the outline on the die area layer.
technology = tree.parse(f"{platform}/KLayout/asap7.lyt").getroot()
layers = {}
for layer_map in technology.iter("layer-map"):
    layers.update(re.findall(r"'([\w.]+) : (\d+/\d+)'", layer_map.text or ""))
if "DIEAREA" not in layers:
    raise SystemExit(f"readback: the kit's layer map in {platform}/KLayout/asap7.lyt has no DIEAREA layer")
pin_layers, label_layers = {}, {}
for name, number in layers.items():
    layer, datatype = (int(part) for part in number.split("/"))
    if name.endswith(".PIN"):
        pin_layers[name[:-4]] = (layer, datatype)
    elif name.endswith(".LABEL"):
        label_layers[name[:-6]] = (layer, datatype)
die_layer = tuple(int(part) for part in layers["DIEAREA"].split("/"))

# Read the abstract
# The read-back's preparation has already held every line of the file to
# the writer's forms.
macro, size, origin, units = None, None, (0.0, 0.0), None
lef_shapes = {}
pin, layer = None, None
with open(lef_path) as file:
    for line in file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "DATABASE":
            units = int(words[2])
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            lef_shapes[pin] = set()
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            lef_shapes[pin].add((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words == ["END", pin]:
            pin = None
if macro is None or size is None or units is None:
    raise SystemExit(f"readback: {lef_path} names no macro, size or database units")

# Read the layout
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    raise SystemExit(f"readback: the GDS has the top cells {tops}, the LEF the macro {macro}")
top = layout.cell(macro)
scale = round(1 / (layout.dbu * units))
if abs(scale * layout.dbu * units - 1) > 1e-9:
    raise SystemExit(f"readback: the GDS unit of {layout.dbu} um is no fraction of the LEF's 1/{units} um")


def to_gds(microns):
    return round(microns * units) * scale


# Compare the outline
die_index = layout.find_layer(*die_layer)
die_boxes = [shape.bbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
lef_die = db.Box(to_gds(-origin[0]), to_gds(-origin[1]), to_gds(size[0] - origin[0]), to_gds(size[1] - origin[1]))
if len(die_boxes) != 1:
    fail(f"the GDS holds {len(die_boxes)} die area shapes on layer {die_layer[0]}/{die_layer[1]}")
elif die_boxes[0] != lef_die:
    fail(f"the GDS die area {die_boxes[0]} differs from the LEF's {lef_die} (GDS units)")

# Gather the pin shapes and labels of the GDS
gds_shapes, labels = {}, {}
for metal, (number, datatype) in pin_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        name = shape.property(1)
        if shape.is_box() and name is not None:
            gds_shapes.setdefault(name, set()).add((metal, shape.box))
        else:
            fail(f"a pin shape on {metal} without a name or not a box: {shape}")
for metal, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))

# Compare the pins
# Every LEF rectangle must stand on the same metal at the same place in
# the GDS, and every pin needs a label on one of its own shapes.
matched = 0
for name in sorted(set(lef_shapes) | set(gds_shapes)):
    if name not in gds_shapes:
        fail(f"pin {name} has no shape in the GDS")
        continue
    if name not in lef_shapes:
        fail(f"pin {name} stands in the GDS only")
        continue
    lef_set = {(metal, db.Box(*(to_gds(value - shift) for value, shift in zip(rect, origin * 2))))
               for metal, rect in lef_shapes[name]}
    if lef_set != gds_shapes[name]:
        only_lef = sorted(lef_set - gds_shapes[name], key=str)[:2]
        only_gds = sorted(gds_shapes[name] - lef_set, key=str)[:2]
        fail(f"pin {name} differs: LEF only {only_lef}, GDS only {only_gds}")
        continue
    if not any(box.contains(point) for metal, point in labels.get(name, []) for shape_metal, box in lef_set
               if shape_metal == metal):
        fail(f"pin {name} has no label on any of its shapes")
        continue
    matched += 1

with open(report_path, "w") as file:
    file.write(f"LEF {lef_path}\nGDS {gds_path}\n\n")
    file.write(f"Macro {macro}, {size[0]} x {size[1]} um, die area {'matches' if die_boxes == [lef_die] else 'differs'}\n")
    file.write(f"Pins matched in name, metal, shapes and label: {matched} of {len(set(lef_shapes) | set(gds_shapes))}\n")
    file.write("\nVerdict: " + ("FAIL\n  " + "\n  ".join(failures) if failures else "pass") + "\n")
if failures:
    raise SystemExit(f"readback: {len(failures)} differences between the LEF and the GDS, see {report_path}")
print(f"readback: {macro}.lef and {macro}.gds agree: die area {size[0]} x {size[1]} um, {matched} pins")
