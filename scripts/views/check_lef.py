import re
import sys

import klayout.db as db

# ARGUMENTS
lef_file, gds_file = sys.argv[1], sys.argv[2]
tolerance = float(sys.argv[3])
design = "qfe"

# GDS LAYERS OF THE KIT
# Pin shapes are datatype 251 and their labels datatype 2, the outline is 235/0.
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
outline_layer = (235, 0)

# LEF ABSTRACT
macro = None
size = None
origin = None
pins = {}
uses = {}
pin = None
layer = None
with open(lef_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "FOREIGN":
            origin = (float(words[2]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] in ("POLYGON", "PATH") and pin:
            sys.exit(f"check_lef: {pin} has a {words[0]}, which this check does not read")

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


if macro != design or size is None:
    sys.exit(f"check_lef: no MACRO {design} with a SIZE in {lef_file}")

# GDS PINS
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    sys.exit(f"check_lef: no cell {design} in {gds_file}")
dbu = layout.dbu


def microns(box):
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


gds_pins = {}
unnamed = []
for name, number in metal_layers.items():
    shapes_index = layout.find_layer(number, 251)
    labels_index = layout.find_layer(number, 2)
    if shapes_index is None:
        continue
    boxes = [shape.bbox() for shape in top.shapes(shapes_index).each()]
    labels = [] if labels_index is None else [shape.text for shape in top.shapes(labels_index).each(db.Shapes.STexts)]
    named = set()
    for text in labels:
        point = db.Point(text.x, text.y)
        hits = [at for at, box in enumerate(boxes) if box.contains(point)]
        for at in hits:
            gds_pins.setdefault(text.string, []).append((name, microns(boxes[at])))
            named.add(at)
    unnamed += [(name, microns(box)) for at, box in enumerate(boxes) if at not in named]

# OUTLINE
outline_index = layout.find_layer(*outline_layer)
outline = [shape.bbox() for shape in top.shapes(outline_index).each()] if outline_index is not None else []
if len(outline) != 1:
    fail(f"outline: {len(outline)} shapes on {outline_layer[0]}/{outline_layer[1]} in the GDS")
else:
    left, bottom, right, top_edge = microns(outline[0])
    lef_box = (origin[0] if origin else 0.0, origin[1] if origin else 0.0, size[0], size[1])
    gds_box = (left, bottom, right - left, top_edge - bottom)
    if any(abs(a - b) > tolerance for a, b in zip(lef_box, gds_box)):
        fail(f"outline: LEF {lef_box}, GDS {gds_box}")


# PINS
def matches(rect, candidates):
    return [other for other in candidates if other[0] == rect[0]
            and all(abs(a - b) <= tolerance for a, b in zip(rect[1], other[1]))]


compared = 0
for name, rects in sorted(pins.items()):
    if not rects:
        fail(f"pin {name}: no shape in the LEF")
        continue
    candidates = gds_pins.get(name, [])
    if not candidates:
        fail(f"pin {name}: no label in the GDS")
        continue
    supply = uses.get(name) in ("POWER", "GROUND")
    for rect in rects:
        compared += 1
        if matches(rect, candidates):
            continue
        # The GDS labels a supply net once, on one of its stripes; the others are matched as shapes.
        found = matches(rect, unnamed) if supply else []
        if found:
            unnamed.remove(found[0])
        else:
            fail(f"pin {name}: LEF {rect[0]} {rect[1]} has no GDS pin shape within {tolerance} um")
    for candidate in candidates:
        if not matches(candidate, rects):
            fail(f"pin {name}: GDS {candidate[0]} {candidate[1]} is not in the LEF")

for name in sorted(set(gds_pins) - set(pins)):
    fail(f"pin {name}: labelled in the GDS, not in the LEF")
for layer_name, rect in unnamed:
    fail(f"GDS pin shape {layer_name} {rect} has neither label nor LEF pin")

supplies = sorted(name for name in pins if uses.get(name) in ("POWER", "GROUND"))
print(f"lef check: {len(pins)} pins ({', '.join(supplies)} as supplies), {compared} rectangles within "
      f"{tolerance} um, outline {size[0]} x {size[1]} um, {failures} failures")
sys.exit(1 if failures else 0)
