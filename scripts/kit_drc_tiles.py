"""The kit's extra-rule (maximal) deck on overlapping clips of a layout.

usage: kit_drc_tiles.py LAYOUT.gds TOPCELL OUT_DIR KIT_DRC_DIR JOBS

The maximal deck runs in KLayout's deep mode on one thread, which takes
hours on the chip. This script cuts the layout into a grid of tiles, each a
clip of its core area grown by MARGIN on every side, and runs the kit's
runner with the maximal deck on JOBS clips at a time. MARGIN exceeds the
deck's longest reach (50 um, LBE.e).

The deck reports a marker in the cell where it holds whatever the cell's
surroundings, in that cell's coordinates. A marker of the clip's top cell
counts for the tile whose core holds its centre, so each place is judged in
exactly one clip, with MARGIN of the layout around it, and the false markers
that the cut makes at a clip's edge lie outside its core. A marker inside a
cell that the clip cut (the clip names such a partial copy NAME$N) is left
out, since the cut cell is not the cell; one inside a whole cell is kept as
that cell's, with the cell's own coordinates, and the report counts each
such marker once however many clips hold the cell.

Writes OUT_DIR/markers.tsv (rule, cell, x and y of the marker's centre in
um, tile) and fails if a clip's deck did not complete.
"""
import concurrent.futures
import math
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

TILE = 1100.0
MARGIN = 60.0


def fail(message):
    print(f"KIT DRC FAIL: {message}")
    sys.exit(1)


def deck_rules(kit):
    text = (kit / "rule_decks" / "sg13g2_maximal.drc").read_text()
    rules = set(re.findall(r'\.output\("([^"]+)"', text))
    if not rules:
        fail("no rule names found in the maximal deck")
    return rules


# the centre of the bounding box of an item's first shape value
def centre(values):
    for value in values:
        text = (value.text or "").strip()
        if not re.match(r"(polygon|edge-pair|edge|box|path|point):", text):
            continue
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs or len(xs) != len(ys):
            return None
        return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def run_clip(task):
    name, clip, run_dir, kit, python = task
    log = run_dir / "run_drc.log"
    with open(log, "w") as stream:
        status = subprocess.call(
            [python, str(kit / "run_drc.py"), f"--path={clip}", f"--topcell={name}", f"--run_dir={run_dir}",
             "--mp=2", "--no_feol", "--no_beol", "--no_offgrid", "--no_angle", "--no_density", "--density_thr=1"],
            stdout=stream, stderr=subprocess.STDOUT)
    return name, status


def main():
    if len(sys.argv) != 6:
        fail("usage: kit_drc_tiles.py LAYOUT.gds TOPCELL OUT_DIR KIT_DRC_DIR JOBS")
    layout_path, top_name, out, kit, jobs = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4]), int(sys.argv[5])
    python = sys.executable
    rules = deck_rules(kit)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{layout_path} has no cell {top_name}")
    box = top.dbbox()
    nx, ny = max(1, math.ceil(box.width() / TILE)), max(1, math.ceil(box.height() / TILE))
    xs = [box.left + box.width() * i / nx for i in range(nx + 1)]
    ys = [box.bottom + box.height() * j / ny for j in range(ny + 1)]
    tasks, cores = [], {}
    for j in range(ny):
        for i in range(nx):
            name = f"{top_name}_tile_{i}_{j}"
            core = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            # the outer tiles' cores reach past the layout, so that no
            # marker on its edge falls between cores
            cores[name] = (-math.inf if i == 0 else xs[i], -math.inf if j == 0 else ys[j],
                           math.inf if i == nx - 1 else xs[i + 1], math.inf if j == ny - 1 else ys[j + 1])
            clip_box = db.DBox(core[0] - MARGIN, core[1] - MARGIN, core[2] + MARGIN, core[3] + MARGIN)
            clip_index = layout.clip(top.cell_index(), clip_box)
            layout.rename_cell(clip_index, name)
            run_dir = out / name
            run_dir.mkdir(exist_ok=True)
            clip = run_dir / f"{name}.gds"
            options = db.SaveLayoutOptions()
            options.select_cell(clip_index)
            layout.write(str(clip), options)
            layout.prune_cell(clip_index, -1)
            tasks.append((name, clip, run_dir, kit, python))
    print(f"maximal deck on {nx} x {ny} clips of {layout_path}, margin {MARGIN} um, {jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_clip, tasks))
    failed = []
    rows = []
    for name, status in results:
        run_dir = out / name
        logs = list(run_dir.glob(f"*_{name}_sg13g2_maximal.log"))
        text = logs[0].read_text(errors="replace") if logs else ""
        if not re.search(r"maximum ruleSet completed in [\d.]+ seconds", text):
            failed.append(f"{name} (deck incomplete)")
            continue
        runner = (run_dir / "run_drc.log").read_text(errors="replace")
        if re.search(r"generated an exception|Traceback", runner):
            failed.append(f"{name} (runner error)")
            continue
        databases = sorted(run_dir.glob("*_full.lyrdb")) or sorted(run_dir.glob("*.lyrdb"))
        if len(databases) != 1:
            failed.append(f"{name} ({len(databases)} results databases)")
            continue
        items = ET.parse(databases[0]).getroot().find("items")
        if items is None:
            failed.append(f"{name} (no items section)")
            continue
        x0, y0, x1, y1 = cores[name]
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip().strip("'")
            if rule not in rules:
                continue
            # the cell's name, without the deck's orientation variant
            cell = (item.findtext("cell") or "").strip().split(":")[0]
            values = item.find("values")
            place = centre(values if values is not None else [])
            if place is None or not cell:
                failed.append(f"{name} (a {rule} marker without a place or cell)")
                continue
            if cell == name:
                if x0 <= place[0] < x1 and y0 <= place[1] < y1:
                    rows.append(f"{rule}\t{top_name}\t{place[0]:.3f}\t{place[1]:.3f}\t{name}")
            elif "$" not in cell:
                rows.append(f"{rule}\t{cell}\t{place[0]:.3f}\t{place[1]:.3f}\t{name}")
        print(f"{name}: deck complete, runner exit {status}", flush=True)
    (out / "markers.tsv").write_text("".join(row + "\n" for row in rows))
    if failed:
        fail(f"maximal deck: {len(failed)} clip(s) failed: {', '.join(failed)}")
    print(f"maximal deck: {len(results)} clips complete, {len(rows)} marker(s) in their cores")


main()
