#!/usr/bin/env python3
"""usage: check_current.py [--def DEF] TECH_LEF GEOMETRY_DIR CURRENT_DIR

Holds every supply segment of the sign-off's static analysis (CURRENT_DIR/NET.current.csv, in amperes) to the
technology LEF's DCCURRENTDENSITY: mA per um of width on a routing layer, mA per cut on a cut layer.
Widths and cut counts come from supply_geometry.tcl. Segments that lie on no special wire or via but inside a
cell, sram or pad (or two that abut) are their pins, which are counted and left out. Ends with status 1 on a segment over its
limit, and on anything that can't be judged. With --def, the sign-off run's report.json beside CURRENT_DIR must
name a DEF of the same content as DEF, so that the currents are those of the layout judged here.
"""
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
TILE = 20.0
SLACK = 0.002


def technology(lef):
    order = []
    limits = {}
    layer = None
    for line in open(lef):
        line = line.split("#")[0].strip()
        found = re.match(r"LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        if layer and re.match(r"TYPE\s+(ROUTING|CUT)\b", line):
            order.append(layer)
        if layer and line.startswith("DCCURRENTDENSITY"):
            found = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not found:
                sys.exit(f"check_current: {layer} has a DCCURRENTDENSITY form that this check does not read: {line}")
            limits[layer] = float(found.group(1))
        if layer and line == f"END {layer}":
            layer = None
    return order, limits


class Shapes:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, value=None):
        x0, y0, x1, y1 = box
        for i in range(int(math.floor(x0 / TILE)), int(math.floor(x1 / TILE)) + 1):
            for j in range(int(math.floor(y0 / TILE)), int(math.floor(y1 / TILE)) + 1):
                self.tiles[layer, i, j].append((box, value))

    def at(self, layer, x, y):
        found = []
        for box, value in self.tiles.get((layer, int(math.floor(x / TILE)), int(math.floor(y / TILE))), []):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                found.append((box, value))
        return found


def read_geometry(directory, net, order):
    # A via's metal on the layers above and below its cuts counts as wire too, for the analysis runs short
    # segments through the landings of via stacks.
    wires = Shapes()
    vias = Shapes()
    for name in ("wires", "vias"):
        path = os.path.join(directory, f"{net}.{name}.csv")
        if not os.path.exists(path):
            return None, None
        for row in csv.DictReader(open(path)):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if name == "wires":
                wires.add(row["layer"], box)
                continue
            vias.add(row["layer"], box, int(row["cuts"]))
            if row["layer"] in order:
                index = order.index(row["layer"])
                for metal in order[max(index - 1, 0):index + 2:2]:
                    wires.add(metal, box)
    return wires, vias


def read_outlines(directory):
    path = os.path.join(directory, "instances.csv")
    if not os.path.exists(path):
        return None
    outlines = Shapes()
    for row in csv.DictReader(open(path)):
        kind = "sram" if row["kind"] == "BLOCK" else "pad" if row["kind"].startswith(("PAD", "COVER")) else "cell"
        outlines.add("", tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")), kind)
    return outlines


def inside(outlines, x0, y0, x1, y1):
    # both ends within instances, which may be two that abut
    first = outlines.at("", x0, y0)
    second = outlines.at("", x1, y1)
    if not first or not second:
        return None
    kinds = {kind for _, kind in first + second}
    return "sram" if "sram" in kinds else "pad" if "pad" in kinds else "cell"


def wire_width(wires, layer, x0, y0, x1, y1):
    # the widest shape that holds the whole segment, preferring those that run along it
    along_x = abs(y1 - y0) <= SLACK
    both = [box for box, _ in wires.at(layer, x0, y0) if box in [b for b, _ in wires.at(layer, x1, y1)]]
    parallel = [box for box in both if (box[2] - box[0] >= box[3] - box[1]) == along_x]
    candidates = parallel or both
    if not candidates:
        return None
    return max((box[3] - box[1]) if along_x else (box[2] - box[0]) for box in candidates)


def via_cuts(vias, layer, x0, y0, x1, y1):
    # The analysis may put a via's two nodes apart, each on its own layer's nearest node: the via nearest to
    # the segment's middle that holds either end is taken.
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = vias.at(layer, x0, y0) + vias.at(layer, x1, y1) + vias.at(layer, *middle)
    if not found:
        return None
    box, cuts = min(found, key=lambda item: math.hypot((item[0][0] + item[0][2]) / 2 - middle[0],
                                                       (item[0][1] + item[0][3]) / 2 - middle[1]))
    return cuts


def judged_layout(currents, layout):
    # the sign-off run's inputs, each with its sha256, against the DEF that the geometry comes from
    report = os.path.join(os.path.dirname(os.path.abspath(currents)), "report.json")
    if not os.path.exists(report):
        return f"no report.json beside {currents}, so the layout that its currents come from is unknown"
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    judged = {name: value for name, value in json.load(open(report)).get("inputs", {}).items() if name.endswith(".def")}
    if not judged:
        return f"{report} names no DEF among its inputs"
    if digest not in judged.values():
        return (f"{layout} is not the layout of the currents in {currents}: that run read {', '.join(judged)} "
                f"with another content")
    return None


def main():
    arguments = sys.argv[1:]
    layout = None
    if arguments[:1] == ["--def"] and len(arguments) > 1:
        layout = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        print(__doc__)
        return 2
    lef, geometry, currents = arguments
    if layout:
        fault = judged_layout(currents, layout)
        if fault:
            print(f"check_current: {fault}")
            return 1
    files = sorted(glob.glob(os.path.join(currents, "*.current.csv")))
    if not files:
        print(f"check_current: no NET.current.csv in {currents}. The files come from the ir check of a whole "
              "sign-off run, so there is nothing to judge until one has run.")
        return 1
    order, limits = technology(lef)
    outlines = read_outlines(geometry)
    if outlines is None:
        print(f"check_current: no instances.csv in {geometry}")
        return 1

    faults = 0
    rows = []
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        wires, vias = read_geometry(geometry, net, order)
        if wires is None:
            print(f"check_current: no geometry of {net} in {geometry}")
            faults += 1
            continue
        reader = csv.reader(open(path))
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            print(f"check_current: {path} starts with {header}, not the expected columns")
            faults += 1
            continue

        worst = {}
        over = defaultdict(int)
        segments = defaultdict(int)
        unmatched = defaultdict(int)
        pins = defaultdict(int)
        unread = 0
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            if layer0 not in order or layer1 not in order:
                print(f"check_current: {net} has a segment on {layer0} and {layer1}, which the technology LEF lacks")
                faults += 1
                continue
            try:
                amperes = abs(float(current))
            except ValueError:
                amperes = math.nan
            if math.isnan(amperes) or math.isinf(amperes):
                unread += 1
                continue

            if layer0 == layer1:
                layer = layer0
                if abs(x1 - x0) <= SLACK and abs(y1 - y0) <= SLACK:
                    continue
                size = wire_width(wires, layer, x0, y0, x1, y1)
                unit = "mA/um"
            else:
                low, high = sorted((order.index(layer0), order.index(layer1)))
                layer = order[low + 1] if high - low == 2 else f"{layer0}-{layer1}"
                size = via_cuts(vias, layer, x0, y0, x1, y1) if high - low == 2 else None
                unit = "mA/cut"
            if not size:
                kind = inside(outlines, x0, y0, x1, y1)
                if kind:
                    pins[kind] += 1
                    continue
            segments[layer] += 1
            if layer not in limits:
                print(f"check_current: the technology LEF gives {layer} no DCCURRENTDENSITY")
                faults += 1
                limits[layer] = math.nan
                continue
            if not size:
                unmatched[layer] += 1
                if unmatched[layer] <= 3:
                    print(f"check_current: {net} {layer} segment ({x0}, {y0}) to ({x1}, {y1}) lies on no supply shape")
                continue
            density = 1000.0 * amperes / size
            ratio = density / limits[layer]
            if ratio > 1.0:
                over[layer] += 1
                if over[layer] <= 5:
                    print(f"fault: {net} {layer} ({x0}, {y0}) to ({x1}, {y1}) carries {density:.3f} {unit}, "
                          f"over the limit of {limits[layer]:g}")
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, f"({x0}, {y0})")

        if unread:
            print(f"check_current: {net} has {unread} segments without a readable current")
            faults += 1
        if pins:
            print(f"note: {net} segments on pins, left out: " + ", ".join(f"{count} in {kind}s" for kind, count in sorted(pins.items())))
        for layer in sorted(segments, key=lambda name: order.index(name) if name in order else len(order)):
            if unmatched[layer]:
                print(f"check_current: {net} has {unmatched[layer]} {layer} segments on no supply shape")
                faults += 1
            if layer in worst:
                ratio, density, unit, where = worst[layer]
                rows.append((net, layer, segments[layer], density, unit, limits[layer], 100.0 * ratio, over[layer], where))
            faults += over[layer]

    if rows:
        print(f"{'net':6} {'layer':10} {'segments':>9} {'worst':>10} {'unit':7} {'limit':>6} {'use %':>7} {'over':>5}  at")
        for net, layer, count, density, unit, limit, use, number, where in rows:
            print(f"{net:6} {layer:10} {count:9d} {density:10.4f} {unit:7} {limit:6g} {use:7.1f} {number:5d}  {where}")
    if faults:
        print(f"check_current: {faults} faults")
        return 1
    print("check_current: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
