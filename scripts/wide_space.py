"""The kit's wide-line space rules on a streamed layout, as its rule table
states them.

usage: wide_space.py LAYOUT.gds TOPCELL KIT_DRC_DIR

M1.e, M1.f, Mn.e and Mn.f (Metal2 to Metal5) and TM2.bR ask more space
beside lines of a given width and more that run side by side for more than a
given length: 0.22 and 0.60 um on Metal1, 0.24 and 0.60 um on Metal2 to
Metal5, 5.0 um on TopMetal2 (not checked within IND regions). The kit's
deck states each as a separation between the layer and its own wide part,
which the installed KLayout reports as no marker at all (a separation
between overlapping inputs): the deck passed the chip's core ring, two
10 um TopMetal2 lines 3 um apart over 3,500 um, and two 0.5 um Metal2 lines
0.22 um apart over 5 um. The router keeps the Metal1 to Metal5 rules from the
technology LEF's spacing tables, which hold the same values, but the LEF
gives TopMetal2 only its 2 um space. This check stands in for the deck's
rules on the streamed layout.

For each rule it merges the layer's drawing shapes of the whole layout,
takes its parts of the rule's width and more, finds every pair of facing
edges closer than the rule's space over a run longer than the rule's, and
keeps a pair where one edge runs along a wide part for longer than that.
The values come from the kit's rule file at run time. The interiors of the
kit's macros and pads (kit cells over 10 um tall, as in the fill script)
are left out, all but a band of 2 um inside their outlines, since only the
kit draws there. A pair whose edges lie only on shapes of the kit's cells
(the GDS files in KIT_DRC_KIT_GDS) is listed as the kit's and not counted.
Any counted pair fails the check. Each layer's rules run in a process of
their own, THREADS processes at once.
"""
import json
import multiprocessing
import os
import sys
from pathlib import Path

import klayout.db as db

# rule, GDS layer, and the rule file's keys for space, width and run
RULES = [("M1.e", 8, "M1_e"), ("M1.f", 8, "M1_f")] + \
    [(f"M{n}.{k}", layer, f"Mn_{k}") for n, layer in ((2, 10), (3, 30), (4, 50), (5, 67)) for k in "ef"] + \
    [("TM2.bR", 134, "TM2_bR")]
IND = 27
MACRO_HEIGHT = 10.0
MACRO_BAND = 2.0


def fail(message):
    print(f"WIDE SPACE FAIL: {message}")
    sys.exit(1)


def rule_file(kit):
    for path in (kit / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
                 kit / "rule_decks/sg13g2_tech_default.json"):
        if path.is_file():
            data = json.loads(path.read_text())
            return data.get("drc_rules", data), path
    fail(f"no rule file found under {kit}")


def kit_cells():
    names = set()
    for path in os.environ.get("KIT_DRC_KIT_GDS", "").split():
        if not os.path.isfile(path):
            fail(f"KIT_DRC_KIT_GDS names {path}, which is missing")
        layout = db.Layout()
        layout.read(path)
        names |= {cell.name for cell in layout.each_cell()}
    return names


def check_layer(task):
    layout_path, top_name, number, layer_rules, kit_names = task
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    um = lambda value: round(value / layout.dbu)
    lines, total = [], 0
    # the area read: the layout less the kit macros' and pads' interiors
    area = db.Region(top.bbox())
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name in kit_names and cell.bbox().height() >= um(MACRO_HEIGHT):
            area -= db.Region(instance.bbox().enlarged(-um(MACRO_BAND), -um(MACRO_BAND)))
    if number == layer_rules[0][1] and number == 8:
        lines.append(f"kit macro and pad interiors left out: "
                     f"{(db.Region(top.bbox()) - area).area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    index = layout.find_layer(number, 0)
    if index is None:
        return [f"{rule}: the layout draws no layer {number}/0" for rule, *_ in layer_rules], 0
    metal = db.Region(db.RecursiveShapeIterator(layout, top, index, area, True))
    if number == 134:
        ind = layout.find_layer(IND, 0)
        if ind is not None:
            metal -= db.Region(top.begin_shapes_rec(ind))
    metal.merge()
    for rule, _, space, width, run in layer_rules:
        wide = metal.sized(-um(width / 2)).sized(um(width / 2))
        along = wide.sized(1)
        pairs = metal.space_check(um(space), False, db.Metrics.Euclidian, None, um(run) + 1, None)
        # a pair with an edge along a wide part touches it
        pairs = pairs.interacting(wide)
        counted, listed = [], 0
        for pair in pairs.each():
            lengths = [db.Edges([edge]).inside_part(along).length() for edge in (pair.first, pair.second)]
            if max(lengths) <= um(run):
                continue
            cells = set()
            for edge in (pair.first, pair.second):
                middle = db.Box(edge.bbox().center(), edge.bbox().center()).enlarged(2, 2)
                shapes = top.begin_shapes_rec_touching(index, middle)
                while not shapes.at_end():
                    cells.add(layout.cell(shapes.cell_index()).name)
                    shapes.next()
            if cells and cells <= kit_names:
                listed += 1
                continue
            counted.append((pair.bbox().to_dtype(layout.dbu), pair.distance() * layout.dbu, sorted(cells)))
        for box, distance, cells in counted[:20]:
            lines.append(f"rule/{rule}: {distance:.3f} um at ({box.center().x:.2f}, {box.center().y:.2f}), "
                         f"box {box}, on {', '.join(cells[:4])}")
        lines.append(f"{rule}: {space} um beside lines of {width} um and more over runs over {run} um: "
                     f"{metal.count()} merged shapes, {len(counted)} marker(s) counted, "
                     f"{listed} on the kit's cells listed")
        total += len(counted)
    return lines, total


def main():
    if len(sys.argv) != 4:
        fail("usage: wide_space.py LAYOUT.gds TOPCELL KIT_DRC_DIR")
    layout_path, top_name, kit = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    rules, source = rule_file(kit)
    kit_names = kit_cells()
    layout = db.Layout()
    layout.read(layout_path)
    if layout.cell(top_name) is None:
        fail(f"{layout_path} has no cell {top_name}")
    del layout
    # the rules of one layer in one process, THREADS processes at once
    groups = {}
    for rule, number, key in RULES:
        try:
            values = float(rules[key]), float(rules[key + "_w"]), float(rules[key + "_cr"])
        except KeyError:
            fail(f"{source} has no values for {key}")
        groups.setdefault(number, []).append((rule, number) + values)
    tasks = [(layout_path, top_name, number, layer_rules, kit_names) for number, layer_rules in groups.items()]
    print(f"rule values from {source.name}")
    with multiprocessing.get_context("fork").Pool(max(1, min(len(tasks), int(os.environ.get("THREADS", "4"))))) as pool:
        results = pool.map(check_layer, tasks, chunksize=1)
    total = 0
    for lines, count in results:
        for line in lines:
            print(line)
        total += count
    if total:
        fail(f"{total} marker(s) of the wide-line space rules")
    print("WIDE SPACE PASS")


main()
