import argparse
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block-gds", action="append", default=[])
parser.add_argument("--seal-ring")
parser.add_argument("--fill-layers", default="")
parser.add_argument("--fill-margin", type=float, default=1.0)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--report")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()
report = []


def note(text):
    print(text, flush=True)
    report.append(text)


# stream options as the platform sets them, with absolute lef paths, since the
# .lyt's own paths count from the def's folder and lost vias only warn
technology = db.Technology()
technology.load(os.path.abspath(args.tech))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = args.top + "_VIA_"

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# abstracts give way to the cells' layouts
via_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith(lefdef.via_cellname_prefix):
        via_cells.add(cell.cell_index())
        continue
    cell.clear()
    cell.ghost_cell = True

# vias the def places, counted from its routing, to catch any that the
# reader drops with only a warning
with open(args.def_file) as stream:
    text = stream.read()
components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
vias_expected = 0
keywords = {"NEW", "MASK", "RECT", "VIRTUAL"}
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        continue
    for name, columns, rows in re.findall(r"\)\s+([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body.group(1)):
        if name not in keywords:
            vias_expected += int(columns) * int(rows) if columns else 1
del text

# kit and block layouts; a cell that is already defined keeps its definition
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds + args.block_gds:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# every placed cell has a layout, and every def component is placed
allowed_empty = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed_empty and allowed_empty.match(cell.name):
            continue
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1

placed = 0
via_instances = 0
for instance in top.each_inst():
    if instance.cell_index in via_cells:
        via_instances += instance.size()
    else:
        placed += instance.size()
note(f"components {components}, placed instances {placed}")
note(f"vias in the def {vias_expected}, via instances {via_instances}")
if placed != components:
    print(f"gds: ERROR {components} components in the def, {placed} instances in the layout")
    errors += 1
if via_instances != vias_expected:
    print(f"gds: ERROR {vias_expected} vias in the def, {via_instances} in the layout")
    errors += 1
for index in via_cells:
    if layout.cell(index).is_empty():
        print(f"gds: ERROR via {layout.cell(index).name} has no shapes")
        errors += 1

# the deck reads pins as metal only from the drawing datatype, which the
# layer map also gives every pin, so no datatype 20 copies are needed
uncovered = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.find_layer(info.layer, 0)
    for shape in top.shapes(index).each():
        pin = db.Region(shape.polygon)
        if drawing is not None:
            pin -= db.Region(top.begin_shapes_rec_overlapping(drawing, shape.bbox()))
        if not pin.is_empty():
            uncovered += 1
note(f"pin shapes without drawn metal {uncovered}")
if uncovered:
    print(f"gds: ERROR {uncovered} pin shapes have no drawn metal under them")
    errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {args.out} not written")

# seal ring, flat in the top cell
if args.seal_ring:
    seal = db.Layout()
    seal.read(args.seal_ring)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        target = layout.layer(seal.get_info(index))
        top.shapes(target).insert(seal_top.shapes(index))
    note(f"seal ring {args.seal_ring}, box {seal_top.bbox().to_dtype(seal.dbu)}")

# fill, flat in the top cell
if args.fill_layers:
    fill_start = time.time()
    die_box, keepouts = fill.def_outline(args.def_file, layout.dbu)
    counts = fill.fill_top(layout, top, die_box, args.fill_margin, keepouts, args.fill_layers.split(","),
                           int(os.environ.get("THREADS", "1")))
    for name, count in counts.items():
        note(f"fill {name}: {count} shapes")
    note(f"fill time {time.time() - fill_start:.0f} s")

writer = db.SaveLayoutOptions()
writer.write_context_info = False
# no dates in the stream, so that the same inputs give the same bytes
writer.gds2_write_timestamps = False
layout.write(args.out + ".part", writer)
os.replace(args.out + ".part", args.out)
note(f"wrote {args.out} in {time.time() - start:.0f} s")

if args.report:
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
