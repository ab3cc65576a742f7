#!/usr/bin/env python3
"""Current that enters each core supply rail at each of its pads, from a sign-off IR run."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}

# A rail's port stands on the bond pad, which touches its pad cell.
PORT_REACH = 10.0


class CheckError(Exception):
    pass


def read_pad_sizes(lef_path):
    sizes = {}
    master = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            master = None
    missing = [name for name in SUPPLY_PADS if name not in sizes]
    if missing:
        raise CheckError(f"{lef_path} has no size for {', '.join(missing)}")
    return sizes


# DEF orientations as maps of a point relative to the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("the DEF gives no distance units")
    scale = float(units.group(1))

    # supply pad cells, as boxes in um
    pads = []
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in def_statements(text, "COMPONENTS"):
        match = component.match(statement)
        if not match or match.group(2) not in SUPPLY_PADS:
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        pads.append({"name": name, "rail": SUPPLY_PADS[master], "box": (x0, y0, x0 + width, y0 + height)})
    if not pads:
        raise CheckError("the DEF places no core supply pad")

    # the rails' port shapes, where the IR run feeds them
    ports = {rail: [] for rail in set(SUPPLY_PADS.values())}
    for statement in def_statements(text, "PINS"):
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if not net or net.group(1) not in ports:
            continue
        for part in re.split(r"\+\s+PORT", statement):
            layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part)
            if not layer or not place:
                continue
            transform = ORIENTATIONS[place.group(3)]
            corners = [transform(int(layer.group(2)), int(layer.group(3))),
                       transform(int(layer.group(4)), int(layer.group(5)))]
            xs = [(int(place.group(1)) + corner[0]) / scale for corner in corners]
            ys = [(int(place.group(2)) + corner[1]) / scale for corner in corners]
            ports[net.group(1)].append((min(xs), min(ys), max(xs), max(ys)))
    return pads, ports


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def match_ports(pads, ports):
    """Each port shape belongs to the nearest supply pad of its rail, and every pad has one."""
    for pad in pads:
        pad["ports"] = []
    for rail, shapes in ports.items():
        rail_pads = [pad for pad in pads if pad["rail"] == rail]
        for shape in shapes:
            nearest = min(rail_pads, key=lambda pad: distance(pad["box"], shape))
            if distance(nearest["box"], shape) > PORT_REACH:
                raise CheckError(f"the {rail} port shape at {shape[0]:.1f} {shape[1]:.1f} lies by no {rail} pad")
            nearest["ports"].append(shape)
    bare = [pad["name"] for pad in pads if not pad["ports"]]
    if bare:
        raise CheckError(f"no {'/'.join(sorted(ports))} port shape lies at {', '.join(bare)}")


def inside(box, x, y, tolerance=1e-3):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def pad_currents(csv_path, rail_pads):
    """Sum, for each pad, the current of every segment with exactly one node on its port shapes."""
    if not csv_path.is_file():
        raise CheckError(f"{csv_path} is missing")
    currents = {pad["name"]: 0.0 for pad in rail_pads}
    segments = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{csv_path} does not start with the segment header")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, current = (float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                raise CheckError(f"{csv_path} line {number} is not a segment: {','.join(row)}")
            segments += 1
            for pad in rail_pads:
                first = any(inside(box, x0, y0) for box in pad["ports"])
                second = any(inside(box, x1, y1) for box in pad["ports"])
                if first != second:
                    currents[pad["name"]] += abs(current)
    if segments == 0:
        raise CheckError(f"{csv_path} holds no segment")
    return currents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF of the sign-off run")
    parser.add_argument("--lef", required=True, help="LEF of the pad cells")
    parser.add_argument("--min-share", type=float, default=10.0,
                        help="least share of its rail, in percent, that a pad must carry (half of an even share)")
    parser.add_argument("ir_dir", help="ir folder of the sign-off run")
    options = parser.parse_args()

    failed = False
    try:
        pads, ports = read_def(options.def_path, read_pad_sizes(options.lef))
        match_ports(pads, ports)
        for rail in sorted(ports):
            rail_pads = sorted((pad for pad in pads if pad["rail"] == rail), key=lambda pad: pad["name"])
            currents = pad_currents(Path(options.ir_dir) / f"{rail}.current.csv", rail_pads)
            total = sum(currents.values())
            for pad in rail_pads:
                current = currents[pad["name"]]
                share = 100.0 * current / total if total > 0 else 0.0
                verdict = "ok" if share >= options.min_share else "FAIL"
                failed |= verdict == "FAIL"
                print(f"pad_currents: {rail} {pad['name']:24s} {current * 1e3:8.3f} mA {share:6.1f} % {verdict}")
            print(f"pad_currents: {rail} total {total * 1e3:.3f} mA over {len(rail_pads)} pads")
    except (CheckError, OSError) as error:
        print(f"pad_currents: FAIL {error}")
        return 1
    if failed:
        print(f"pad_currents: FAIL a core supply pad carries under {options.min_share:g} % of its rail")
        return 1
    print(f"pad_currents: pass, every core supply pad carries at least {options.min_share:g} % of its rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
