"""Report of the kit's DRC decks run by scripts/kit_drc.sh.

usage: kit_drc_report.py OUT_DIR KIT_DRC_DIR LAYOUT.gds TOPCELL MAIN_EXIT TILES_EXIT

OUT_DIR/main holds the main deck's run: each table that the kit's runner
picks from its rule_decks folders must have a log that ends with the deck's
completion line, and the runner must have left one results database.
OUT_DIR/maximal/markers.tsv holds the extra rules' markers from the clips
(scripts/kit_drc_tiles.py), which must have ended with exit 0.

The decks report a marker in the cell where it holds whatever the cell's
surroundings. A marker in the layout's top cell, or in any cell that is
neither the kit's nor a hardened block's (the vias, say), is this level's
and counts. One inside a cell of the kit's layouts (the GDS files named in
KIT_DRC_KIT_GDS) holds for every placement of that cell, whatever this
design draws around it: those are listed by cell and rule, and not counted.
One inside a hardened block's own cells (KIT_DRC_BLOCK_GDS) is counted by
that block's own run of this check, and is listed here. A cell's marker is
counted once, however many clips held the cell.

The main deck's grid and angle rules judge each shape of one layer alone and
report in the top cell. Such a marker is the kit's when every shape of its
layer that it touches is drawn in a kit cell, and the layout's own
otherwise.

The kit's recommended rule Pad.fR asks 7 um of metal where it leaves a pad
opening. The kit's bond pad, placed against the kit's I/O cell as the I/O
library intends, has less, and sign-off notes those markers and does not
count them. A Pad.fR marker that lies wholly inside the outlines of the
bond pads and I/O cells (the cells of the GDS files in KIT_DRC_PAD_GDS) is
listed as such and not counted; any other counts.

Every counted rule is printed with its count and first marker's place in
um, and the check passes only with both parts complete and no counted
marker.
"""
import os
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")


def fail(message):
    print(f"KIT DRC FAIL: {message}")
    sys.exit(1)


def expected_tables(kit):
    # the runner names a table by its file name after the first two fields
    tables = []
    for folder in FOLDERS:
        for path in sorted((kit / "rule_decks" / folder).glob("*.drc")):
            parts = path.stem.split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else path.stem)
    if not tables:
        fail(f"no deck tables found under {kit / 'rule_decks'}")
    return tables


def first_place(values):
    # an edge pair, edge, polygon or box: the first coordinate pair given
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.text or "")
        if len(numbers) >= 2:
            return f"({float(numbers[0]):.3f}, {float(numbers[1]):.3f})"
    return "(no place given)"


def main_deck(out, kit):
    main = out / "main"
    logs = {path.stem: path.read_text(errors="replace") for path in main.glob("*.log")
            if path.name != "run_drc.log"}
    tables = expected_tables(kit)
    missing = []
    for table in tables:
        found = [text for stem, text in logs.items() if stem.endswith("_" + table)]
        if len(found) != 1 or not re.search(r"completed in [\d.]+ seconds", found[0]):
            missing.append(table)
    if missing:
        fail(f"{len(missing)} table(s) of the main deck did not complete: {' '.join(missing)}")
    databases = sorted(main.glob("*_full.lyrdb")) or sorted(main.glob("*.lyrdb"))
    if len(databases) != 1:
        fail(f"expected one results database in {main}, found {len(databases)}")
    try:
        root = ET.parse(databases[0]).getroot()
    except ET.ParseError as error:
        fail(f"{databases[0]} does not parse: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{databases[0]} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip().split(":")[0]
        if not rule or not cell:
            fail(f"an item in {databases[0]} names no rule or cell")
        values = item.find("values")
        markers.append((rule, cell, first_place(values if values is not None else []),
                        extent(values if values is not None else [])))
    return len(tables), markers


# the bounding box of an item's first value with coordinates
def extent(values):
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if len(numbers) >= 2 and len(numbers) % 2 == 0:
            xs, ys = numbers[0::2], numbers[1::2]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def extra_rules(out):
    path = out / "maximal" / "markers.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path} line {number} does not parse: {line!r}")
        markers.append((fields[0], fields[1], f"({float(fields[2]):.3f}, {float(fields[3]):.3f})", None))
    return markers


def cell_names(variable):
    import klayout.db as db
    names = set()
    for path in os.environ.get(variable, "").split():
        if not os.path.isfile(path):
            fail(f"{variable} names {path}, which is missing")
        layout = db.Layout()
        layout.read(path)
        names |= {cell.name for cell in layout.each_cell()}
    return names


def classify(markers, top, kit, blocks, pad_outlines):
    counted, kit_found, block_found, pad_found, seen = [], {}, {}, {}, set()
    for rule, cell, place, box_um in markers:
        if cell != top:
            # a cell's marker once, however many clips held the cell
            if (rule, cell, place) in seen:
                continue
            seen.add((rule, cell, place))
        if cell != top and cell in kit:
            kit_found[(cell, rule)] = kit_found.get((cell, rule), 0) + 1
        elif cell != top and cell in blocks:
            block_found[(cell, rule)] = block_found.get((cell, rule), 0) + 1
        elif cell == top and rule.startswith("Pad.fR") and box_um and pad_outlines(box_um):
            pad_found[(cell, rule)] = pad_found.get((cell, rule), 0) + 1
        else:
            counted.append((rule, cell, place))
    return counted, kit_found, block_found, pad_found


# whether a box in um lies wholly inside the outlines of the pad cells'
# instances in the top cell
def pad_checker(layout_path, top, pad_cells):
    state = {}

    def inside(box_um):
        if not pad_cells:
            return False
        import klayout.db as db
        if "region" not in state:
            layout = db.Layout()
            layout.read(layout_path)
            region = db.Region()
            for instance in layout.cell(top).each_inst():
                if layout.cell(instance.cell_index).name in pad_cells:
                    region.insert(instance.bbox())
            region.merge()
            state["region"], state["dbu"] = region, layout.dbu
        box = db.DBox(*box_um).to_itype(state["dbu"])
        return (db.Region(box) - state["region"]).is_empty()
    return inside


ONE_LAYER = re.compile(r"^(\w+?)_(Offgrid|Angle\d*)$")


def layer_numbers(kit_dir):
    text = (kit_dir / "rule_decks" / "layers_def.drc").read_text()
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in
               re.findall(r"^(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", text, re.M)}
    if not numbers:
        fail("no layer definitions found in the kit's layers_def.drc")
    return numbers


def point_of(place):
    x, y = re.findall(r"-?\d+(?:\.\d+)?", place)[:2]
    return float(x), float(y)


# the cell of a one-layer marker: a kit cell when every shape it touches is
# drawn in one, or the top cell
def one_layer_cells(markers, layout_path, top, kit, kit_dir):
    wanted = [(index, marker) for index, marker in enumerate(markers)
              if marker[1] == top and ONE_LAYER.match(marker[0])]
    if not wanted:
        return markers
    import klayout.db as db
    numbers = layer_numbers(kit_dir)
    layout = db.Layout()
    layout.read(layout_path)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{layout_path} has no cell {top}")
    result = list(markers)
    for index, (rule, cell, place, box_um) in wanted:
        name = ONE_LAYER.match(rule).group(1)
        if name not in numbers:
            fail(f"rule {rule} names a layer {name} that layers_def.drc does not define")
        layer = layout.find_layer(*numbers[name])
        x, y = point_of(place)
        box = db.DBox(x - 0.002, y - 0.002, x + 0.002, y + 0.002).to_itype(layout.dbu)
        cells = set()
        if layer is not None:
            shapes = top_cell.begin_shapes_rec_touching(layer, box)
            while not shapes.at_end():
                cells.add(layout.cell(shapes.cell_index()).name)
                shapes.next()
        if cells and cells <= kit:
            result[index] = (rule, sorted(cells)[0], place, box_um)
    return result


def summary(found):
    return "; ".join(f"{rule} in {cell} ({count})" for (cell, rule), count in sorted(found.items()))


def main():
    if len(sys.argv) != 7:
        fail("usage: kit_drc_report.py OUT_DIR KIT_DRC_DIR LAYOUT.gds TOPCELL MAIN_EXIT TILES_EXIT")
    out, kit_dir, layout, top = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
    main_exit, tiles_exit = sys.argv[5], sys.argv[6]
    if tiles_exit != "0":
        fail(f"the extra rules' clips ended with exit {tiles_exit}")
    kit = cell_names("KIT_DRC_KIT_GDS")
    blocks = cell_names("KIT_DRC_BLOCK_GDS") - kit
    pad_outlines = pad_checker(layout, top, cell_names("KIT_DRC_PAD_GDS") & kit)
    tables, main_markers = main_deck(out, kit_dir)
    main_markers = one_layer_cells(main_markers, layout, top, kit, kit_dir)
    total = 0
    for deck, markers in (("main deck", main_markers), ("extra rules", extra_rules(out))):
        counted, kit_found, block_found, pad_found = classify(markers, top, kit, blocks, pad_outlines)
        rules = {}
        for rule, cell, place in counted:
            rules.setdefault(rule, []).append((cell, place))
        for rule in sorted(rules):
            cell, place = rules[rule][0]
            print(f"rule/{rule}: {len(rules[rule])} marker(s), first at {place} um in {cell} ({deck})")
        print(f"{deck}: {len(counted)} marker(s) counted"
              + (f" in {tables} complete tables" if deck == "main deck" else ""))
        if kit_found:
            print(f"{deck}: {sum(kit_found.values())} marker(s) inside the kit's own cell layouts, "
                  f"the same in every placement, not counted: {summary(kit_found)}")
        if pad_found:
            print(f"{deck}: {sum(pad_found.values())} marker(s) of Pad.fR inside the kit's bond pads and "
                  f"I/O cells, where the kit's bond pad meets its I/O cell, not counted: {summary(pad_found)}")
        if block_found:
            print(f"{deck}: {sum(block_found.values())} marker(s) inside hardened blocks' cells, "
                  f"counted by the blocks' own runs: {summary(block_found)}")
        total += len(counted)
    if total:
        fail(f"{total} marker(s) of the kit's rules")
    if main_exit != "0" and not main_markers:
        fail(f"the main deck's runner ended with exit {main_exit} and no marker")
    print("KIT DRC PASS")


main()
