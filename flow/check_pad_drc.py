#!/usr/bin/env python3
"""Run the kit's rule decks on the pad ring, with the pads' own layout drawn in.

Sign-off's DRC takes the kit's pad cells as black boxes, so it reads no cut or
wire of the chip against the shapes inside a pad. This check takes the frame
between the die edge and the core (pads, bond pads, core ring and pad straps)
out of the final GDS in four strips and runs the kit's main and maximal decks
on each. A strip holds every cell that reaches into it, whole, and the top
cell's own wires cut at the core's edge. Markers within a band along that
edge come from the cut and are left out. The kit's cells are also checked
alone, and a marker that a kit cell shows alone is the kit's own and only
counted. So are two kinds that sign-off itself settles: the seal ring's
Seal.l and Seal.n, which need the whole ring and are judged on the whole die,
and the recommended Pad.d1R and Pad.fR spacings between the platform's bond
pad and the kit's I/O cell that it stands on, which sign-off notes as the
kit's. Every other marker fails the check.
"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the core rows")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--edge-band", type=float, default=2.0, help="um along a strip's cut edge not judged")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for old in list(out.glob("*/*.lyrdb")) + list(out.glob("*/*.gds")):
    old.unlink()
kit_decks = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
kit_prefixes = ("sg13g2_", "bondpad_", "RM_IHPSG13_")
whole_die_rules = ("Seal.l", "Seal.n")
bond_pad_rules = ("Pad.d1R", "Pad.fR_")


def fail(message):
    print(f"pad drc: FAIL, {message}")
    sys.exit(1)


# die and core from the DEF
units = None
die = None
rows = []
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] == "ROW":
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        rows.append((x, y, x + count * step))
if units is None or die is None or not rows:
    fail(f"no UNITS, DIEAREA or ROW in {args.def_file}")
row_ys = sorted({row[1] for row in rows})
row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = (min(r[0] for r in rows), row_ys[0], max(r[2] for r in rows), row_ys[-1] + row_height)
die = tuple(value / units for value in die)
core = tuple(value / units for value in core)
print(f"pad drc: die {die}, core {tuple(round(v, 3) for v in core)} um")

# the four strips, each with its cut edge at the core
strips = {
    "south": ((die[0], die[1], die[2], core[1]), 3),
    "north": ((die[0], core[3], die[2], die[3]), 1),
    "west": ((die[0], die[1], core[0], die[3]), 2),
    "east": ((core[2], die[1], die[2], die[3]), 0),
}

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def run_decks(gds, cell_name, folder):
    """The kit's main and maximal decks, without density; returns the merged report's items."""
    command = [sys.executable, str(kit_decks / "run_drc.py"), f"--path={gds}", f"--topcell={cell_name}",
               f"--run_dir={folder}", f"--mp={args.threads}", "--no_density"]
    with open(folder / "run_drc.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    reports = list(folder.glob("*.lyrdb"))
    log_text = (folder / "run_drc.log").read_text()
    if result.returncode not in (0, 1) or len(reports) != 1:
        fail(f"the kit's decks on {gds} ended with {result.returncode} and {len(reports)} reports, see {folder}/run_drc.log")
    if "sg13g2_maximal" not in log_text:
        fail(f"the maximal deck did not run on {gds}, see {folder}/run_drc.log")
    root = ElementTree.parse(reports[0]).getroot()
    items = root.find("items")
    if items is None:
        fail(f"no items section in {reports[0]}")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values)]
        if not rule or not cell or len(numbers) < 2 or len(numbers) % 2:
            fail(f"unread marker in {reports[0]}: {ElementTree.tostring(item)[:200]!r}")
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        markers.append((rule, cell, box))
    return markers


def marker_key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


# each strip as a cell of its own
strip_cells = {}
kit_cells = set()
for name, (window, cut_side) in strips.items():
    window_box = db.DBox(*window).to_itype(dbu)
    strip = layout.create_cell(f"{top.name}_{name}")
    for instance in top.each_inst():
        bbox = instance.bbox()
        if bbox.overlaps(window_box) and not (bbox & window_box).empty() and (bbox & window_box).area() > 0:
            strip.insert(instance.cell_inst)
            cell_name = instance.cell.name
            if cell_name.startswith(kit_prefixes):
                kit_cells.add(instance.cell_index)
    for layer in layout.layer_indexes():
        shapes = db.Region(top.shapes(layer)) & db.Region(window_box)
        strip.shapes(layer).insert(shapes)
    strip_cells[name] = (strip, window, cut_side)

# the kit's cells alone, side by side, for their own markers
reference_dir = out / "kit_cells"
reference_dir.mkdir(exist_ok=True)
reference = layout.create_cell(f"{top.name}_kit_cells")
placed = {}
x = 0
for index in sorted(kit_cells, key=lambda i: layout.cell(i).name):
    cell = layout.cell(index)
    bbox = cell.bbox()
    offset = db.Trans(db.Vector(x - bbox.left, -bbox.bottom))
    reference.insert(db.CellInstArray(index, offset))
    placed[cell.name] = offset
    x += bbox.width() + int(200 / dbu)
reference_gds = reference_dir / "kit_cells.gds"
options = db.SaveLayoutOptions()
options.select_cell(reference.cell_index())
layout.write(str(reference_gds), options)
kit_own = collections.defaultdict(set)
for rule, cell, box in run_decks(reference_gds, reference.name, reference_dir):
    if cell == reference.name:
        # a marker that the deck left in the top cell, given back to the cell it lies in
        owners = [(name, offset) for name, offset in placed.items()
                  if layout.cell(name).bbox().transformed(offset).to_dtype(dbu).contains(box.center())]
        if len(owners) != 1:
            fail(f"kit cells alone: a {rule} marker at {box} lies in {len(owners)} cells")
        name, offset = owners[0]
        box = box.transformed(offset.to_dtype(dbu).inverted())
        cell = name
    kit_own[re.split(r"[$:]", cell)[0]].add(marker_key(rule, box))
print(f"pad drc: {len(placed)} kit cells checked alone, {sum(len(v) for v in kit_own.values())} markers of their own")

# the strips
judged = collections.defaultdict(list)
noted = collections.Counter()
left_out = 0
for name, (strip, window, cut_side) in strip_cells.items():
    strip_dir = out / name
    strip_dir.mkdir(exist_ok=True)
    strip_gds = strip_dir / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(strip.cell_index())
    layout.write(str(strip_gds), options)
    count = 0
    for rule, cell, box in run_decks(strip_gds, strip.name, strip_dir):
        base = re.split(r"[$:]", cell)[0]
        if rule in whole_die_rules:
            noted[f"{rule} (whole seal ring)"] += 1
            continue
        if rule.startswith(bond_pad_rules):
            noted[f"{rule} (bond pad on its I/O cell)"] += 1
            continue
        if cell != strip.name:
            if marker_key(rule, box) in kit_own.get(base, set()):
                noted[f"{rule} (the kit's cell alone)"] += 1
                continue
            judged[rule].append((name, f"{cell} ({box.left:.3f}, {box.bottom:.3f})"))
            count += 1
            continue
        edge = window[cut_side]
        low, high = (box.bottom, box.top) if cut_side in (1, 3) else (box.left, box.right)
        if high >= edge - args.edge_band and low <= edge + args.edge_band:
            left_out += 1
            continue
        judged[rule].append((name, f"({box.left:.3f}, {box.bottom:.3f})"))
        count += 1
    print(f"pad drc: {name} strip {tuple(round(v, 3) for v in window)} um, {count} markers")

print(f"pad drc: {left_out} markers along the strips' cut edges left out")
for rule, number in sorted(noted.items()):
    print(f"pad drc: {rule}: {number} markers not counted")
if judged:
    for rule, places in sorted(judged.items()):
        shown = "; ".join(f"{side} {place}" for side, place in places[:3])
        print(f"pad drc: {rule}: {len(places)} markers, at {shown}")
    fail(f"{sum(len(p) for p in judged.values())} markers of {len(judged)} rules in the pad ring")
print("pad drc: pass, no marker of the kit's main or maximal deck in the pad ring")
