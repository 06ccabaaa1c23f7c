import argparse
import multiprocessing
import os
import re
import tempfile
import time

import klayout.db as db

FILL = 22

# sizes in um, inside the kit's fill rules (width 1 to 5 um and 0.42 um
# space on Metal1 to Metal5, 5 to 10 um and 3 um on the top metals). Each
# metal gets large shapes first, then bars along its routing direction, then
# small squares between the wires, each pass 0.45 um clear of the last. A pass
# is width, height, x and y pitch, and x and y offset of its grid. The small
# squares come in four grids offset by half a pitch, because one grid misses
# most gaps between routed wires: with one grid of squares and no bars, the
# logic of both levels stayed under 25% of Metal2 in an 800 um window (run f1).
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
VERTICAL = ("Metal2", "Metal4")
SQUARE_PASSES = [(1.0, 1.0, 1.45, 1.45, x, y) for x, y in ((0.0, 0.0), (0.72, 0.0), (0.0, 0.72), (0.72, 0.72))]
METAL_PASSES = {
    "vertical": [(3.0, 3.0, 4.2, 4.2, 0.0, 0.0), (1.0, 4.0, 1.45, 4.45, 0.0, 0.0)] + SQUARE_PASSES,
    "horizontal": [(3.0, 3.0, 4.2, 4.2, 0.0, 0.0), (4.0, 1.0, 4.45, 1.45, 0.0, 0.0)] + SQUARE_PASSES,
}
PASS_SPACE = 0.45
METAL_SPACE = 0.45

# Metal1 starts with bars that fit between the rails of 3.78 um cell rows,
# whose rails (0.44 um) lie on multiples of the row height from the origin.
METAL1_PASSES = [(3.0, 2.3, 3.6, 3.78, 0.0, 0.74)] + SQUARE_PASSES
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
TOP_METAL_BOX = (5.0, 10.0)
TOP_METAL_SPACE = 3.1

# Activ squares, each with GatPoly bars in the gaps above and to the right of
# it, 0.4 um clear of the squares so that no poly fill crosses an Activ fill.
# The upright bar is cut short to keep 0.8 um from the flat bars at its ends.
ACTIV_SIZE = 3.4
GATPOLY_WIDTH = 0.8
GATPOLY_GAP = 0.4
GATPOLY_UPRIGHT = (0.35, 3.05)
DEVICE_PITCH = 5.0
DEVICE_SPACE = 1.2
DEVICE_LAYERS = [(1, 0), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0),
                 (31, 0), (32, 0), (46, 21), (39, 0)]

# cells taller than this are macros or pads
STANDARD_CELL_HEIGHT = 10.0
PASSIV = 9

# keep-out layers: TRANS, NoMetFiller
TRANS = 26
TRANS_SPACE = 1.1
TOP_METAL_TRANS_SPACE = 5.0
NO_METAL_FILL = 160

ALL_LAYERS = ["Activ", "GatPoly"] + list(METALS) + list(TOP_METALS)
TILE = 250.0
HALO = 6.0

# tiles are filled in parallel and see nothing of their neighbours' fill, so
# metal fill keeps half its space inside each tile edge.
METAL_EDGE = 0.3


def def_outline(path, dbu):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = 1.0 / (units * dbu)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    die_box = db.Box(*[round(int(value) * scale) for value in die])
    blockages = {}
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if not layer:
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                box = db.Box(*[round(int(value) * scale) for value in rect])
                blockages.setdefault(layer.group(1), db.Region()).insert(box)
    return die_box, blockages


def indexes_of(layout, layers):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for number, datatype in layers:
            if info.layer == number and datatype in (None, info.datatype):
                found.append(index)
    return found


def shapes_in(layout, cell, indexes, box, flat=True, skipped=()):
    region = db.Region()
    for index in indexes:
        shapes = db.RecursiveShapeIterator(layout, cell, index, box, False)
        if not flat:
            shapes.max_depth = 0
        if skipped:
            shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    return region


# each shape's box, grown: far cheaper than sizing the merged region, and only
# a little pessimistic on a cell's bent wires
def grown(region, distance):
    region.merged_semantics = False
    boxes = region.extents(distance)
    boxes.merged_semantics = False
    return boxes


class Filler:
    def __init__(self, layout, top, area, keepouts, layers):
        self.layout = layout
        self.top = top
        self.area = area
        self.keepouts = keepouts
        self.layers = layers
        self.find_hard_cells()
        self.trans = indexes_of(layout, [(TRANS, None)])
        self.no_metal = indexes_of(layout, [(NO_METAL_FILL, None)])
        self.device = indexes_of(layout, DEVICE_LAYERS)
        self.outlines = self.cell_outlines() if "Activ" in layers else db.Region()
        self.start_output()

    # macros, pads and hardened blocks keep the top's fill out of their outline
    # on every layer that they draw (a block brings its own fill), and their
    # shapes are not read. Pads, which open Passiv, keep out every fill.
    def find_hard_cells(self):
        self.hard_cells = {}
        self.hard_outlines = {}
        numbers = list(METALS.values()) + list(TOP_METALS.values())
        drawn = {}
        for instance in self.top.each_inst():
            child = self.layout.cell(instance.cell_index)
            if child.bbox().height() < self.um(STANDARD_CELL_HEIGHT):
                continue
            if child.cell_index() not in drawn:
                layers = set()
                for index in self.layout.layer_indexes():
                    if not child.bbox(index).empty():
                        layers.add(self.layout.get_info(index).layer)
                drawn[child.cell_index()] = set(numbers) if PASSIV in layers else layers & set(numbers)
            for number in drawn[child.cell_index()]:
                self.hard_cells.setdefault(number, set()).add(child.cell_index())
                self.hard_outlines.setdefault(number, db.Region()).insert(instance.bbox())

    def start_output(self):
        self.counts = {}
        self.output = db.Layout()
        self.output.dbu = self.layout.dbu
        self.fill = self.output.create_cell("fill")

    def um(self, value):
        return round(value / self.layout.dbu)

    def cell_outlines(self):
        region = db.Region()
        for instance in self.top.each_inst():
            child = self.layout.cell(instance.cell_index)
            if "_VIA_" in child.name:
                continue
            if instance.size() == 1:
                region.insert(instance.bbox())
            else:
                for trans in instance.cell_inst.each_cplx_trans():
                    region.insert(child.bbox().transformed(trans))
        return grown(region, self.um(DEVICE_SPACE))

    def pattern(self, name, shapes):
        cell = self.output.cell(f"fill_{name}")
        if cell is None:
            cell = self.output.create_cell(f"fill_{name}")
            for layer, box in shapes:
                cell.shapes(self.output.layer(layer, FILL)).insert(box)
        return cell

    def place(self, region, cell, pitch_x, pitch_y, name, offset_x=0, offset_y=0):
        placed = db.Region()
        if region.is_empty():
            return placed
        scratch = self.output.create_cell("fill_scratch")
        scratch.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                            db.Point(offset_x, offset_y), None, db.Vector(0, 0), None, db.Box())
        scratch.flatten(False)
        for index in self.output.layer_indexes():
            shapes = scratch.shapes(index)
            if shapes.is_empty():
                continue
            self.fill.shapes(index).insert(shapes)
            placed.insert(shapes)
            layer = self.output.get_info(index).layer
            kind = "GatPoly" if layer == 5 else name
            self.counts[kind] = self.counts.get(kind, 0) + shapes.size()
        scratch.delete()
        placed.merged_semantics = False
        return placed

    def fill_tile(self, tile):
        um = self.um
        outer = tile.enlarged(um(HALO), um(HALO))
        inside = db.Region(tile) & self.area
        if inside.is_empty():
            return
        metal_inside = db.Region(tile.enlarged(-um(METAL_EDGE), -um(METAL_EDGE))) & self.area
        trans = shapes_in(self.layout, self.top, self.trans, outer)
        no_metal = shapes_in(self.layout, self.top, self.no_metal, outer)

        for name, number in METALS.items():
            if name not in self.layers:
                continue
            blocked = grown(shapes_in(self.layout, self.top, indexes_of(self.layout, [(number, None)]), outer,
                                      skipped=self.hard_cells.get(number, ())), um(METAL_SPACE))
            blocked += grown(self.hard_outlines.get(number, db.Region()) & db.Region(outer), um(METAL_SPACE))
            blocked += no_metal
            blocked += grown(trans, um(TRANS_SPACE))
            if name in self.keepouts:
                blocked += grown(self.keepouts[name] & db.Region(outer), um(METAL_SPACE))
            free = metal_inside - blocked
            if name == "Metal1":
                passes = METAL1_PASSES
            else:
                passes = METAL_PASSES["vertical" if name in VERTICAL else "horizontal"]
            for step, (width, height, pitch_x, pitch_y, offset_x, offset_y) in enumerate(passes):
                cell = self.pattern(f"{name}_{step}", [(number, db.Box(0, 0, um(width), um(height)))])
                placed = self.place(free, cell, um(pitch_x), um(pitch_y), name, um(offset_x), um(offset_y))
                if step + 1 < len(passes):
                    free -= grown(placed, um(PASS_SPACE))

        for name, number in TOP_METALS.items():
            if name not in self.layers:
                continue
            blocked = grown(shapes_in(self.layout, self.top, indexes_of(self.layout, [(number, None)]), outer,
                                      skipped=self.hard_cells.get(number, ())), um(TOP_METAL_SPACE))
            blocked += grown(self.hard_outlines.get(number, db.Region()) & db.Region(outer), um(TOP_METAL_SPACE))
            blocked += no_metal
            blocked += grown(trans, um(TOP_METAL_TRANS_SPACE))
            width, height = TOP_METAL_BOX
            cell = self.pattern(name, [(number, db.Box(0, 0, um(width), um(height)))])
            self.place(inside - blocked, cell, um(width + TOP_METAL_SPACE), um(height + TOP_METAL_SPACE), name)

        if "Activ" in self.layers:
            blocked = self.outlines.interacting(db.Region(outer))
            blocked += grown(shapes_in(self.layout, self.top, self.device, outer, flat=False), um(DEVICE_SPACE))
            blocked += grown(trans, um(DEVICE_SPACE))
            bar = ACTIV_SIZE + GATPOLY_GAP
            cell = self.pattern("device", [
                (1, db.Box(0, 0, um(ACTIV_SIZE), um(ACTIV_SIZE))),
                (5, db.Box(0, um(bar), um(ACTIV_SIZE), um(bar + GATPOLY_WIDTH))),
                (5, db.Box(um(bar), um(GATPOLY_UPRIGHT[0]), um(bar + GATPOLY_WIDTH), um(GATPOLY_UPRIGHT[1])))])
            self.place(inside - blocked, cell, um(DEVICE_PITCH), um(DEVICE_PITCH), "Activ")

    def tiles(self):
        box = self.area.bbox()
        step = self.um(TILE)
        found = []
        for y in range(box.bottom, box.top, step):
            for x in range(box.left, box.right, step):
                found.append((x, y, min(x + step, box.right), min(y + step, box.top)))
        return found

    def fill_tiles(self, tiles, path):
        self.start_output()
        for tile in tiles:
            self.fill_tile(db.Box(*tile))
        for cell in list(self.output.each_cell()):
            if cell.name.startswith("fill_") and cell.cell_index() != self.fill.cell_index():
                cell.delete()
        self.output.write(path)
        return path, self.counts


FILLER = None
# tiles are dealt to this many parts, whatever the thread count
FILL_PARTS = 64


def fill_part(task):
    return FILLER.fill_tiles(*task)


def fill_top(layout, top, die_box, margin, keepouts, layers, threads=1):
    global FILLER
    area = db.Region(die_box.enlarged(-round(margin / layout.dbu), -round(margin / layout.dbu)))
    FILLER = Filler(layout, top, area, keepouts, layers)
    tiles = FILLER.tiles()
    # a fixed split, not one that follows the thread count, so that the
    # shapes reach the layout in the same order at any thread count
    parts = max(1, min(len(tiles), FILL_PARTS))
    with tempfile.TemporaryDirectory() as folder:
        tasks = [(tiles[part::parts], os.path.join(folder, f"fill_{part}.gds")) for part in range(parts)]
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = pool.map(fill_part, tasks, chunksize=1)
        counts = {}
        for path, part_counts in results:
            for name, count in part_counts.items():
                counts[name] = counts.get(name, 0) + count
            piece = db.Layout()
            piece.read(path)
            cell = piece.cell("fill")
            for index in piece.layer_indexes():
                top.shapes(layout.layer(piece.get_info(index))).insert(cell.shapes(index))
    return counts


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--layers", default=",".join(ALL_LAYERS))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "1")))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    die_box, keepouts = def_outline(args.def_file, layout.dbu)
    counts = fill_top(layout, layout.top_cell(), die_box, args.margin, keepouts, args.layers.split(","),
                      args.threads)
    for name, count in counts.items():
        print(f"fill {name}: {count} shapes")
    writer = db.SaveLayoutOptions()
    writer.gds2_write_timestamps = False
    layout.write(args.out, writer)
    print(f"fill time {time.time() - start:.0f} s")
