import argparse
import re
import sys

import klayout.db as db

# GDS layers of the kit's layer map
BARRED = {"Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
          "Via4": 66, "Metal5": 67, "TopVia1": 125}
DEVICE = {"Activ": 1, "GatPoly": 5}
TOP = (126, 133, 134)
DRAWN = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopVia2": 133,
         "TopMetal2": 134}

parser = argparse.ArgumentParser()
parser.add_argument("--clip", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()
failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def stop(detail):
    print(f"FAIL clip: {detail}")
    print("keepout_clip_check: 1 FAILED")
    sys.exit(1)


# the abstract's outline and its pins' shapes, in die coordinates
try:
    with open(args.lef) as stream:
        text = stream.read()
except OSError as error:
    stop(f"cannot read {args.lef}: {error}")
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not (origin and size):
    stop(f"{args.lef} has no ORIGIN or SIZE")
x0, y0 = -float(origin.group(1)), -float(origin.group(2))
region_box = db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))

pins = {}
pin, layer = None, None
for line in text.splitlines():
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "END" and pin is not None and words[1:] == [pin]:
        pin = None
    elif words[0] == "OBS":
        pin = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and pin is not None:
        if len(words) != 5:
            stop(f"unreadable line in {args.lef}: {line.strip()}")
        pins[pin].append((layer, db.DBox(*[float(word) for word in words[1:]])))
if not pins:
    stop(f"{args.lef} has no pins")

layout = db.Layout()
try:
    layout.read(args.clip)
except RuntimeError as error:
    stop(f"cannot read {args.clip}: {error}")
if len(layout.top_cells()) != 1:
    stop(f"{args.clip} has {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]
region = db.Region(region_box.to_itype(layout.dbu))
window = db.Region(top.bbox())
result(window.covering(region).count() == 1, "window", f"clip {top.name} covers {region_box} um: {top.dbbox()}")


def shapes_on(number):
    found = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            found += db.Region(top.begin_shapes_rec(index))
    return found.merged()


# Cells and barred layers inside the region. The streamed grid's vias are
# cells too, so only a cell with a layer below TopMetal1 counts.
def low_layers(cell):
    return [layout.get_info(index) for index in layout.layer_indexes()
            if layout.get_info(index).layer not in TOP and not cell.bbox(index).empty()]


inside = sorted({instance.cell.name for instance in top.each_inst()
                 if instance.bbox().overlaps(region_box.to_itype(layout.dbu)) and low_layers(instance.cell)})
result(not inside, "cells", f"{len(inside)} cells with layers below TopMetal1 inside {region_box} um {inside[:5]}")

barred = {}
for name, number in BARRED.items():
    area = (shapes_on(number) & region).area() * layout.dbu ** 2
    if area > 0:
        barred[name] = round(area, 3)
result(not barred, "metal", f"area inside on Metal1 to Metal5 and the vias below TopMetal1 (um2): {barred}")

# device-layer fill is allowed in the region but worth knowing
device = {name: round((shapes_on(number) & region).area() * layout.dbu ** 2, 1) for name, number in DEVICE.items()}
print(f"NOTE device layers inside the region (um2): {device}")

# every pin shape of the abstract is drawn in the clip, as far as the clip reaches
window_box = top.dbbox()
layers = {}
for pin, shapes in sorted(pins.items()):
    uncovered = []
    beyond = 0
    for layer, box in shapes:
        if layer not in DRAWN:
            uncovered.append(f"{layer} unknown")
            continue
        if layer not in layers:
            layers[layer] = shapes_on(DRAWN[layer])
        part = box & window_box
        if part != box:
            beyond += 1
        if part.empty() or not (db.Region(part.to_itype(layout.dbu)) - layers[layer]).is_empty():
            uncovered.append(f"{layer} {box}")
    result(not uncovered, f"drawn {pin}",
           f"{len(shapes)} shapes ({beyond} reaching beyond the clip), not drawn in the clip: {uncovered[:4]}")

if failures:
    print(f"keepout_clip_check: {failures} FAILED")
    sys.exit(1)
print("keepout_clip_check: all passed")
