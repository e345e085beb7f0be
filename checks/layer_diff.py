#!/usr/bin/env python3
# ============================================================================
# layer_diff.py   GDS layers that differ between two releases
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# ============================================================================
# Layers a metal-only change may touch
# ============================================================================

# Metal1 to TopMetal2 with their pin and text purposes, and the vias
# between them. Any other layer, markers and fill included, counts as a
# layer below Metal1 and fails the comparison when it differs.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
METAL_PURPOSES = {0: "drawing", 2: "pin", 25: "text"}
VIA_PURPOSES = {0: "drawing"}
ALLOWED = ({(number, datatype) for number in METALS.values() for datatype in METAL_PURPOSES}
           | {(number, datatype) for number in VIAS.values() for datatype in VIA_PURPOSES})

TILE_UM = 200.0


class CannotRun(Exception):
    pass


def layer_names(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} is not a layer properties file: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names


def read_layout(path, level):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, where one is expected")
    if tops[0].name != level:
        raise CannotRun(f"the top cell of {path} is {tops[0].name}, not {level}")
    if tops[0].bbox().empty():
        raise CannotRun(f"{path} holds no shape")
    return layout, tops[0]


# ============================================================================
# Cell trees
# ============================================================================

# Two cells with one digest flatten to the same shapes, since an instance
# enters its parent's digest by its child's digest.
def cell_digests(layout):
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        digest = hashlib.sha256()
        for number, datatype, index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            digest.update(f"layer {number}/{datatype}\n".encode())
            for key in sorted(shape.to_s() for shape in shapes.each()):
                digest.update(key.encode() + b"\n")
        for key in sorted(placement(instance, digests[instance.cell_index]) for instance in cell.each_inst()):
            digest.update(key.encode() + b"\n")
        digests[cell_index] = digest.hexdigest()
    return digests


# The instance's own text starts with its cell's index, which is replaced
# by the child's digest or name.
def placement(instance, child):
    return child + " " + instance.cell_inst.to_s().split(" ", 1)[1]


class Tree:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.digests = cell_digests(layout)
        self.layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                       for index in layout.layer_indexes()}
        self.labelled = {layer for layer, index in self.layers.items()
                         if any(next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None)
                                for cell in range(layout.cells()))}

    def own_shapes(self, cell_index, layer):
        index = self.layers.get(layer)
        found = {}
        if index is None:
            return Counter(), found
        keys = Counter()
        for shape in self.layout.cell(cell_index).shapes(index).each():
            key = shape.to_s()
            keys[key] += 1
            found.setdefault(key, shape.bbox())
        return keys, found

    def instance_boxes(self, instance, boxes, trans):
        for layer, index in self.layers.items():
            box = instance.bbox(index)
            if not box.empty():
                boxes[layer].append(box.transformed(trans))


# Boxes, in the cell's own coordinates, outside of which the two cells
# flatten to the same shapes on each layer: shapes that only one cell
# holds, instances that only one holds, and inside an instance of two
# unlike cells at one place, what differs between those cells.
def suspects(old, new, old_index, new_index, memo):
    key = (old_index, new_index)
    if key in memo:
        return memo[key]
    boxes = defaultdict(list)
    memo[key] = boxes
    if old.digests[old_index] == new.digests[new_index]:
        return boxes

    # own shapes
    for layer in set(old.layers) | set(new.layers):
        old_keys, old_found = old.own_shapes(old_index, layer)
        new_keys, new_found = new.own_shapes(new_index, layer)
        boxes[layer].extend(old_found[key] for key in old_keys - new_keys)
        boxes[layer].extend(new_found[key] for key in new_keys - old_keys)

    # instances only one cell holds
    old_instances = defaultdict(list)
    new_instances = defaultdict(list)
    for instance in old.layout.cell(old_index).each_inst():
        old_instances[placement(instance, old.digests[instance.cell_index])].append(instance)
    for instance in new.layout.cell(new_index).each_inst():
        new_instances[placement(instance, new.digests[instance.cell_index])].append(instance)
    old_only = []
    new_only = defaultdict(list)
    for key in set(old_instances) | set(new_instances):
        kept = min(len(old_instances[key]), len(new_instances[key]))
        old_only.extend(old_instances[key][kept:])
        for instance in new_instances[key][kept:]:
            new_only[placement(instance, instance.cell.name)].append(instance)

    # unlike cells at one place
    identity = db.ICplxTrans()
    for instance in old_only:
        partners = new_only.get(placement(instance, instance.cell.name))
        if not partners:
            old.instance_boxes(instance, boxes, identity)
            continue
        partner = partners.pop()
        inner = suspects(old, new, instance.cell_index, partner.cell_index, memo)
        for trans in instance.cell_inst.each_cplx_trans():
            for layer, found in inner.items():
                boxes[layer].extend(box.transformed(trans) for box in found)
    for partners in new_only.values():
        for instance in partners:
            new.instance_boxes(instance, boxes, identity)
    return boxes


# ============================================================================
# Flat comparison
# ============================================================================

class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.labels = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, result, dbu, clip):
        if result.is_empty():
            return
        self.area += result.area()
        self.pieces += result.count()
        self.box += result.bbox()

    def empty(self):
        return self.pieces == 0 and self.labels == 0


# A label is counted in the tile that holds its point, left and bottom
# edges included, so that one on a tile's edge is counted once.
class LabelDifference(db.TileOutputReceiver):
    def __init__(self, difference):
        self.difference = difference

    def put(self, ix, iy, tile, result, dbu, clip):
        for polygon in result.each():
            centre = polygon.bbox().center()
            if tile.empty() or (tile.left <= centre.x < tile.right and tile.bottom <= centre.y < tile.top):
                self.difference.labels += 1
                self.difference.box += db.Box(centre, centre)


def iterator(tree, layer, window, labels):
    index = tree.layers.get(layer)
    if index is None:
        index = tree.layout.layer(*layer)
    if window is None:
        shapes = db.RecursiveShapeIterator(tree.layout, tree.top, index)
    else:
        shapes = db.RecursiveShapeIterator(tree.layout, tree.top, index, window)
    shapes.shape_flags = db.Shapes.STexts if labels else db.Shapes.SRegions
    return shapes


# The regions are merged within each tile, so the area of the XOR is exact
# and the count of pieces depends on the tiles. Labels are compared by
# string and place. Each layer takes a processor of its own: one processor
# for all layers took more than twice as long on the top.
def compare_layer(old, new, layer, window, threads):
    difference = Difference()
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.input("old", iterator(old, layer, window, False))
    processor.input("new", iterator(new, layer, window, False))
    processor.output("shapes", difference)
    processor.queue("var d = old ^ new; _tile && (d = d & _tile); d.is_empty || _output(shapes, d)")

    # labels
    if layer in old.labelled or layer in new.labelled:
        old_labels = db.Texts(iterator(old, layer, window, True))
        new_labels = db.Texts(iterator(new, layer, window, True))
        processor.input("old_labels", old_labels)
        processor.input("new_labels", new_labels)
        processor.output("labels", LabelDifference(difference))
        processor.queue("var a = old_labels.polygons(1, 1); var b = new_labels.polygons(1, 1); "
                        "var d = a.not(b, Region.SamePropertiesConstraint) + b.not(a, Region.SamePropertiesConstraint); "
                        "d.is_empty || _output(labels, d)")
    processor.execute(f"layer {layer[0]}/{layer[1]}")
    return difference


# ============================================================================
# Main
# ============================================================================

def describe(difference, dbu):
    box = difference.box
    parts = []
    if difference.pieces:
        pieces = "piece" if difference.pieces == 1 else "pieces"
        parts.append(f"{difference.area * dbu * dbu:.3f} um2 in {difference.pieces} {pieces}")
    if difference.labels:
        parts.append(f"{difference.labels} label{'s' if difference.labels > 1 else ''}")
    return (" and ".join(parts) + f", x {box.left * dbu:.2f} to {box.right * dbu:.2f} um, "
            f"y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--everywhere", action="store_true",
                        help="compare the whole area tile by tile, not only where the cell trees differ")
    args = parser.parse_args()

    # inputs
    start = time.time()
    try:
        names = layer_names(args.layer_properties)
        old_layout, old_top = read_layout(args.old, args.level)
        new_layout, new_top = read_layout(args.new, args.level)
        if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
            raise CannotRun(f"the database units differ, {old_layout.dbu} and {new_layout.dbu} um")
    except CannotRun as reason:
        print(f"FAIL cannot run: {reason}")
        print(f"layer diff: FAIL ({args.level}, cannot run)")
        return 2

    dbu = old_layout.dbu
    old = Tree(old_layout, old_top)
    new = Tree(new_layout, new_top)
    layers = sorted(set(old.layers) | set(new.layers))
    print(f"old {args.old}: {old_layout.cells()} cells, new {args.new}: {new_layout.cells()} cells, "
          f"{len(layers)} layers")

    # ------------------------------------------------------ where to look
    if args.everywhere:
        windows = None
        print("compared: the whole area, tile by tile")
    else:
        boxes = suspects(old, new, old_top.cell_index(), new_top.cell_index(), {})
        windows = {}
        for layer, found in boxes.items():
            if found:
                windows[layer] = db.Region([box.enlarged(1, 1) for box in found]).merged()
        area = db.Region()
        for window in windows.values():
            area += window
        print(f"compared: {area.merged().area() * dbu * dbu:.1f} um2 where the cell trees differ, "
              f"on {len(windows)} layers")

    # --------------------------------------------------------- comparison
    differing = []
    try:
        for layer in layers:
            if windows is not None and layer not in windows:
                continue
            difference = compare_layer(old, new, layer, None if windows is None else windows[layer], args.threads)
            if not difference.empty():
                differing.append((layer, difference))
    except RuntimeError as error:
        print(f"FAIL cannot run: the comparison of layer {layer[0]}/{layer[1]} stopped: {error}")
        print(f"layer diff: FAIL ({args.level}, cannot run)")
        return 2
    # report and verdict
    base = []
    for layer, difference in differing:
        name = names.get(layer, "not in the kit's layer table")
        allowed = layer in ALLOWED
        line = f"{layer[0]}/{layer[1]} {name}: {describe(difference, dbu)}"
        if allowed:
            print(f"metal {line}")
        else:
            print(f"FAIL below Metal1 {line}")
            base.append(f"{name} {layer[0]}/{layer[1]}")
    print(f"compared in {time.time() - start:.0f} s with {args.threads} threads")

    if base:
        print(f"layer diff: FAIL ({args.level}, {len(base)} layer{'s' if len(base) > 1 else ''} below Metal1 "
              f"differ: {', '.join(base)})")
        return 1
    if differing:
        listed = ", ".join(names.get(layer, f"{layer[0]}/{layer[1]}") for layer, _ in differing)
        print(f"layer diff: PASS ({args.level}, only metal and via layers differ: {listed})")
    else:
        print(f"layer diff: PASS ({args.level}, no layer differs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
