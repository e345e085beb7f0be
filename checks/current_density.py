#!/usr/bin/env python3
# ============================================================================
# current_density.py   supply current density against the LEF limits
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

import klayout.db as kdb

BUCKET_UM = 20.0
VIA_MARGIN_UM = 0.3
SUPPLY_PIN = re.compile(r"^(VDD|VSS|VDD!|VSS!|VDDARRAY!)$")


def fail(text):
    print(f"current density: cannot run: {text}")
    sys.exit(2)


# ---------------------------------------------------------------- LEF limits

def read_limits(path):
    """Layer order, types and DCCURRENTDENSITY of the technology LEF."""
    order, kinds, limits = [], {}, {}
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            order.append(layer)
        elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    return order, kinds, limits


# ------------------------------------------------------------------ geometry

def read_layout(def_path, lef_paths):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = 1
    # Cells and macros come from their LEF, so that their supply pins can be
    # found, since the grid analysis ends its paths on them.
    config.macro_resolution_mode = 1
    layout = kdb.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        fail(error)
    return layout


class Index:
    """Boxes of one layer, found by point."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box):
        x0, y0, x1, y1 = box[:4]
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[i, j].append(box)

    def overlapping(self, x0, y0, x1, y1):
        found = {}
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                for box in self.buckets.get((i, j), ()):
                    if box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3]:
                        found[box] = True
        return list(found)

    def at(self, x, y):
        return [box for box in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def supply_pins(layout, cell, layers, kinds):
    """Pin boxes of a cell that belong to a pin labelled with a supply name."""
    found = []
    for index, (name, purpose) in layers.items():
        if purpose != ".PIN" or kinds[name] != "ROUTING":
            continue
        labels = [index2 for index2, (name2, purpose2) in layers.items()
                  if name2 == name and purpose2 == ".LABEL"]
        points = [shape.text.trans.disp for label in labels for shape in cell.each_shape(label)
                  if shape.is_text() and SUPPLY_PIN.match(shape.text.string)]
        if not points:
            continue
        boxes = [shape.bbox() for shape in cell.each_shape(index)]
        region = kdb.Region(boxes)
        region.merge()
        supply = [polygon for polygon in region.each()
                  if any(polygon.inside(point) for point in points)]
        for box in boxes:
            if any(polygon.bbox().contains(box.center()) and polygon.inside(box.center())
                   for polygon in supply):
                found.append((name, box))
    return found


def collect(layout, nets, kinds):
    """Wire boxes by layer, and the cut count of every via by cut layer and place."""
    dbu = layout.dbu
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name.split(".")[0]
        purpose = info.name[len(name):]
        if name in kinds:
            layers[index] = (name, purpose)

    wires = defaultdict(Index)
    cuts = defaultdict(Index)

    def box_um(box, trans=kdb.Trans()):
        box = box.transformed(trans)
        return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    # Supply wires drawn at the top
    for index, (name, purpose) in layers.items():
        if purpose or kinds[name] != "ROUTING":
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) in nets:
                wires[name].add(box_um(shape.bbox()))

    # Vias, and the supply pins of cells and macros
    pins = {}
    for instance in top.each_inst():
        cell = instance.cell
        trans = instance.trans
        if cell.name.startswith("VIA_") or cell.name.startswith("via"):
            for index, (name, purpose) in layers.items():
                if purpose:
                    continue
                shapes = list(cell.each_shape(index))
                if kinds[name] == "CUT" and shapes:
                    # The analysis can put a via's node anywhere on its
                    # plates, so the via is found by its metal, not its cuts.
                    x0, y0, x1, y1 = box_um(cell.bbox(), trans)
                    cuts[name].add((x0 - VIA_MARGIN_UM, y0 - VIA_MARGIN_UM,
                                    x1 + VIA_MARGIN_UM, y1 + VIA_MARGIN_UM, len(shapes)))
                elif kinds[name] == "ROUTING":
                    for shape in shapes:
                        wires[name].add(box_um(shape.bbox(), trans))
            continue
        if cell.cell_index() not in pins:
            pins[cell.cell_index()] = supply_pins(layout, cell, layers, kinds)
        for name, box in pins[cell.cell_index()]:
            wires[name].add(box_um(box, trans))
    return wires, cuts


# ------------------------------------------------------------------ currents

def judge(path, wires, cuts, order, kinds, limits, share):
    routing = [layer for layer in order if kinds.get(layer) == "ROUTING"]
    worst = {}
    vias = defaultdict(lambda: defaultdict(list))
    unmatched = []
    rows = 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(error)
    reader = csv.reader(stream)
    header = next(reader, None)
    if not header or len(header) != 7 or header[-1].strip() != "Current":
        fail(f"{path}: unexpected header {header}")
    for number, row in enumerate(reader, start=2):
        try:
            layer0, x0, y0, layer1, x1, y1, amperes = row
            x0, y0, x1, y1 = (round(float(value), 3) for value in (x0, y0, x1, y1))
            milliamps = abs(float(amperes)) * 1e3
        except ValueError:
            fail(f"{path}:{number}: cannot read {row}")
        rows += 1
        if layer0 == layer1:
            layer = layer0
            if layer not in limits or kinds.get(layer) != "ROUTING":
                fail(f"{path}:{number}: layer {layer} has no current limit")
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            boxes = wires[layer].at(*middle)
            if not boxes:
                unmatched.append(f"{layer} ({middle[0]:.3f}, {middle[1]:.3f})")
                continue
            if y0 == y1:
                width = max(box[3] - box[1] for box in boxes)
            elif x0 == x1:
                width = max(box[2] - box[0] for box in boxes)
            else:
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
            density = milliamps / width
            used = density / limits[layer]
            place = f"({middle[0]:.2f}, {middle[1]:.2f}) {width:.2f} um wide"
            unit = "mA/um"
        else:
            if layer0 not in routing or layer1 not in routing:
                fail(f"{path}:{number}: unknown layers {layer0} and {layer1}")
            low, high = sorted((layer0, layer1), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            if len(between) != 1 or kinds.get(between[0]) != "CUT":
                fail(f"{path}:{number}: {layer0} and {layer1} are not adjacent")
            layer = between[0]
            # The analysis joins a via to grid nodes that lie up to a few
            # microns off its cuts, so the via is the array nearest to the
            # middle of the two nodes among those that the pair spans.
            arrays = cuts[layer].overlapping(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if not arrays:
                unmatched.append(f"{layer} ({x1:.3f}, {y1:.3f})")
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            array = min(arrays, key=lambda box: abs((box[0] + box[2]) / 2 - middle[0])
                        + abs((box[1] + box[3]) / 2 - middle[1]))
            # It also splits a via array into several resistors, each over
            # an equal share of the cuts.
            vias[layer][array].append(milliamps)
            continue
        if layer not in worst or used > worst[layer][0]:
            worst[layer] = (used, density, unit, place)
    if rows == 0:
        fail(f"{path} holds no segment")
    for layer, arrays in vias.items():
        for array, currents in arrays.items():
            density = max(currents) * len(currents) / array[4]
            used = density / limits[layer]
            if layer not in worst or used > worst[layer][0]:
                x = (array[0] + array[2]) / 2
                y = (array[1] + array[3]) / 2
                worst[layer] = (used, density, "mA/cut",
                                f"({x:.2f}, {y:.2f}) {array[4]} cuts in {len(currents)} parts")
    return rows, worst, unmatched


# ---------------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("currents", nargs="+")
    args = parser.parse_args()

    order, kinds, limits = read_limits(args.tech_lef)
    nets = [re.sub(r"\.current\.csv$", "", path.split("/")[-1]) for path in args.currents]
    layout = read_layout(args.def_path, args.lef)
    wires, cuts = collect(layout, nets, kinds)

    failures = 0
    for net, path in zip(nets, args.currents):
        rows, worst, unmatched = judge(path, wires, cuts, order, kinds, limits, args.share)
        print(f"{net}: {rows} segments from {path}")
        print(f"  {'layer':<10} {'worst':>9} {'limit':>9} {'unit':<7} {'of DC':>7}  place")
        for layer in sorted(worst, key=order.index):
            used, density, unit, place = worst[layer]
            status = "over" if used > args.share else ""
            print(f"  {layer:<10} {density:9.4f} {limits[layer] * args.share:9.4f} {unit:<7} "
                  f"{100 * used:5.1f} %  {place} {status}")
            if used > args.share:
                failures += 1
        if unmatched:
            print(f"  {len(unmatched)} segments lie on no wire or via of the layout, such as {unmatched[:3]}")
            failures += 1

    limit = f"{100 * args.share:.0f} % of DCCURRENTDENSITY"
    if failures:
        print(f"current density: FAIL ({failures} layers over {limit} or unmatched)")
        sys.exit(1)
    print(f"current density: PASS (every supply wire and via under {limit})")


if __name__ == "__main__":
    main()
