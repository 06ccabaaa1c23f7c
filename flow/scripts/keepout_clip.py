import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="keep-out abstract, whose origin and size give the region")
parser.add_argument("--border", type=float, default=50.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.lef) as stream:
    text = stream.read()
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
if not (origin and size and macro):
    raise SystemExit(f"clip: {args.lef} has no MACRO, ORIGIN or SIZE")
x0, y0 = -float(origin.group(1)), -float(origin.group(2))
x1, y1 = x0 + float(size.group(1)), y0 + float(size.group(2))

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"clip: no cell {args.top} in {args.gds}")

# the clip keeps die coordinates and the hierarchy below it
window = db.DBox(x0 - args.border, y0 - args.border, x1 + args.border, y1 + args.border)
clip_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
clip_cell = layout.cell(clip_index)
clip_cell.name = f"{macro.group(1)}_clip"

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.add_cell(clip_index)
layout.write(args.out, options)
print(f"clip: {clip_cell.name} of {window} um from {args.gds} written to {args.out}")
