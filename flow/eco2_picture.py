#!/usr/bin/env python3
# ============================================================================
# eco2_picture.py   change 2's spare cells and new wires on the sector
# ============================================================================
# Draws the change's final DEF with the release's cells in grey, the
# memories as outlines, the spare cells in light green and those that the
# mapping uses in dark green, the wires of the new nets in red and the
# release nets that the mapping re-pins in blue. Written for the documents
# by make eco2-picture.

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drop_map       # noqa: E402
import eco_picture    # noqa: E402
import spare_picture  # noqa: E402

drop_map.PREFIX = "eco2 picture"

WIDTH_PX    = 1600
MARGIN_PX   = 8
LINE_PX     = drop_map.TEXT_PX + 6
HEADER_PX   = 2 * LINE_PX + 4
SWATCH_PX   = 10
LEGEND_GAP  = 18
LABEL_GAP   = 4

GREY        = np.array([200, 200, 200], dtype=np.uint8)
MACRO       = np.array([90, 90, 90], dtype=np.uint8)
SPARE       = np.array([160, 215, 170], dtype=np.uint8)
USED        = np.array([0, 120, 45], dtype=np.uint8)
NEW_WIRE    = np.array([225, 25, 25], dtype=np.uint8)
RELEASE     = np.array([40, 90, 235], dtype=np.uint8)
LABEL       = np.array([0, 80, 30], dtype=np.uint8)

NEW_PREFIX  = "eco2_"
TIE_NET     = re.compile(r"spare_g\d+_tie\d+$")
ROUTING     = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def read_mapping(path):
    """Instance, pin and net of every line of a change's mapping."""
    lines, pins = [], set()
    for line_number, line in enumerate(drop_map.read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            drop_map.fail(f"{path}:{line_number}: cannot read '{line.strip()}' (expected instance, pin and net)")
        if tuple(words[:2]) in pins:
            drop_map.fail(f"{path}:{line_number}: pin {words[0]} {words[1]} given twice")
        pins.add(tuple(words[:2]))
        lines.append((line_number, *words))
    if not lines:
        drop_map.fail(f"{path} maps no pin")
    return lines


def read_wires(tokens, dbu, where):
    """Paths of a net's routing statements, each a list of points in microns."""
    paths, point, routing, index = [], None, False, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING
            if routing:
                paths.append([])
                index += 2
        elif routing:
            if token == "NEW":
                paths.append([])
                index += 1
            elif token == "VIRTUAL":
                paths.append([])
            elif token == "RECT":
                index = tokens.index(")", index)
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2 or ("*" in values[:2] and point is None):
                    drop_map.fail(f"{where}: cannot read the point ( {' '.join(values)} )")
                try:
                    x = point[0] if values[0] == "*" else int(values[0]) / dbu
                    y = point[1] if values[1] == "*" else int(values[1]) / dbu
                except ValueError:
                    drop_map.fail(f"{where}: cannot read the point ( {' '.join(values)} )")
                point = (x, y)
                paths[-1].append(point)
                index = close
        index += 1
    return [path for path in paths if len(path) > 1]


def read_nets(path, wanted, prefix, dbu):
    """Connections and wires of the wanted nets and of every net named with the prefix."""
    text = drop_map.read_text(path)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        drop_map.fail(f"{path} has no NETS section")
    statements = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(statements) != int(section.group(1)):
        drop_map.fail(f"{path} declares {section.group(1)} nets and holds {len(statements)}")

    nets = {}
    for statement in statements:
        name = statement.split(None, 1)[0]
        if name not in wanted and not name.startswith(prefix):
            continue
        tokens = statement.split()
        if tokens[-1] != ";":
            drop_map.fail(f"{path}: net {name} does not end with ';'")
        tokens = tokens[1:-1]
        end = tokens.index("+") if "+" in tokens else len(tokens)
        pins, index = set(), 0
        while index < end:
            if tokens[index] == "(":
                close = tokens.index(")", index)
                pins.add(tuple(tokens[index + 1:index + 3]))
                index = close
            index += 1
        nets[name] = {"pins": pins, "paths": read_wires(tokens[end:], dbu, f"{path}: net {name}")}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the change's final DEF")
    parser.add_argument("--release-def", help="the release's final DEF, whose cells must stand where they are")
    parser.add_argument("--mapping", required=True, help="the change's pin-to-net mapping")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mapping = read_mapping(args.mapping)
    layout = drop_map.read_def(args.def_path)
    sizes = eco_picture.cell_sizes(args.lef)
    blocks = drop_map.read_blocks(args.lef)
    if len(layout["placements"]) != layout["components"]:
        drop_map.fail(f"{args.def_path} places {len(layout['placements'])} of its "
                      f"{layout['components']} components")
    unknown = sorted({cell for _, cell, *_ in layout["placements"] if cell not in sizes})
    if unknown:
        drop_map.fail(f"the LEFs give no size of {unknown[0]} ({len(unknown)} cells unknown)")

    # Metal only against the release
    if args.release_def:
        release = drop_map.read_def(args.release_def)
        moved = set(release["placements"]) ^ set(layout["placements"])
        if moved:
            name = sorted(moved)[0][0]
            drop_map.fail(f"{args.def_path} and {args.release_def} differ in {len(moved)} placements, "
                          f"{name} first")

    # Mapping against the DEF
    placed = {name: (cell, x, y, orient) for name, cell, x, y, orient in layout["placements"]}
    mapped_nets = {net for _, _, _, net in mapping}
    nets = read_nets(args.def_path, mapped_nets, NEW_PREFIX, layout["dbu"])
    for line_number, instance, pin, net in mapping:
        where = f"{args.mapping}:{line_number}"
        if instance not in placed:
            drop_map.fail(f"{where}: {args.def_path} has no instance {instance}")
        if net not in nets:
            drop_map.fail(f"{where}: {args.def_path} has no net {net}")
        if (instance, pin) not in nets[net]["pins"]:
            drop_map.fail(f"{where}: {args.def_path} does not connect {instance} {pin} to {net}")

    new_nets = sorted(name for name in nets if name.startswith(NEW_PREFIX))
    release_nets = sorted(name for name in mapped_nets
                          if not name.startswith(NEW_PREFIX) and not TIE_NET.match(name))
    unrouted = [name for name in new_nets if not nets[name]["paths"]]
    if unrouted:
        drop_map.fail(f"{args.def_path} holds no wire of new net {unrouted[0]} ({len(unrouted)} unrouted)")

    # Spare cells and their groups
    used = {instance for _, instance, _, _ in mapping if spare_picture.SPARE_NAME.match(instance)}
    if not used:
        drop_map.fail(f"{args.mapping} uses no spare cell")
    spares, logic = {}, []
    for name, (cell, x, y, orient) in placed.items():
        if cell in blocks:
            continue
        box = spare_picture.footprint(cell, x, y, orient, sizes)
        found = spare_picture.SPARE_NAME.match(name)
        if found:
            spares.setdefault(found.group(1), []).append((name, box))
        elif not cell.startswith(eco_picture.PHYSICAL_ONLY):
            logic.append(box)
    used_groups = sorted({spare_picture.SPARE_NAME.match(name).group(1) for name in used})

    # Canvas
    left, bottom, right, top = layout["die"]
    scale = (WIDTH_PX - 2 * MARGIN_PX) / (right - left)
    height_px = int((top - bottom) * scale) + 2 * MARGIN_PX + HEADER_PX
    image = np.full((height_px, WIDTH_PX, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return (MARGIN_PX + int((x - left) * scale), height_px - MARGIN_PX - int((y - bottom) * scale) - 1)

    def fill(box, paint):
        column0, row1 = pixel(box[0], box[1])
        column1, row0 = pixel(box[2], box[3])
        image[row0:max(row1, row0 + 1) + 1, column0:max(column1, column0 + 1) + 1] = paint

    def draw_path(path, paint):
        for start, end in zip(path, path[1:]):
            start, end = np.array(pixel(*start)), np.array(pixel(*end))
            steps = max(int(np.abs(end - start).max()), 1)
            for column, row in np.rint(np.linspace(start, end, steps + 1)).astype(int):
                image[row:row + 2, column:column + 2] = paint

    # Release cells and memories
    for box in logic:
        column, row = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        image[row, column] = GREY
    for box in drop_map.outlines(layout, blocks):
        a, b = pixel(box[0], box[3])
        c, d = pixel(box[2], box[1])
        drop_map.frame(image, a, b, c, d, MACRO)

    # Spare cells
    for members in spares.values():
        for name, box in members:
            if name not in used:
                fill(box, SPARE)

    # Wires, release nets below the new ones
    for name in release_nets:
        for path in nets[name]["paths"]:
            draw_path(path, RELEASE)
    new_length = 0.0
    for name in new_nets:
        for path in nets[name]["paths"]:
            draw_path(path, NEW_WIRE)
            new_length += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))

    # Used spare cells and group numbers
    # Each used cell gets a pixel of border and each number a white ground,
    # so that both stay visible on top of the wires.
    for members in spares.values():
        for name, box in members:
            if name in used:
                column0, row1 = pixel(box[0], box[1])
                column1, row0 = pixel(box[2], box[3])
                image[max(row0 - 1, 0):max(row1, row0 + 1) + 2,
                      max(column0 - 1, 0):max(column1, column0 + 1) + 2] = USED
    for group in used_groups:
        corners = [pixel(box[0], box[1]) for _, box in spares[group]] + \
                  [pixel(box[2], box[3]) for _, box in spares[group]]
        columns = [point[0] for point in corners]
        rows = [point[1] for point in corners]
        label_width = drop_map.text_mask(group, drop_map.TEXT_PX).shape[1]
        label_column = max(columns) + LABEL_GAP
        if label_column + label_width > WIDTH_PX - 1:
            label_column = min(columns) - LABEL_GAP - label_width
        label_row = (min(rows) + max(rows)) // 2 - drop_map.TEXT_PX // 2
        label_row = min(max(label_row, HEADER_PX), height_px - drop_map.TEXT_PX - 1)
        image[label_row - 1:label_row + drop_map.TEXT_PX + 1,
              max(label_column - 1, 0):label_column + label_width + 1] = 255
        drop_map.put_text(image, group, label_column, label_row, LABEL)

    # Title and legend
    title = (f"{layout['design']} change 2, run {args.run}: {len(used)} spare cells used in "
             f"{len(used_groups)} groups, {len(new_nets)} new nets, {len(release_nets)} release nets re-pinned")
    drop_map.put_text(image, title, MARGIN_PX, 2)
    column, row = MARGIN_PX, 2 + LINE_PX
    for paint, text, outline in ((GREY, "release cells", False), (MACRO, "memories", True),
                                 (SPARE, "spare cells", False), (USED, "used spare cells", False),
                                 (NEW_WIRE, "new nets", False), (RELEASE, "re-pinned release nets", False)):
        swatch_top = row + (drop_map.TEXT_PX - SWATCH_PX) // 2
        if outline:
            drop_map.frame(image, column, swatch_top, column + SWATCH_PX - 1, swatch_top + SWATCH_PX - 1, paint)
        else:
            image[swatch_top:swatch_top + SWATCH_PX, column:column + SWATCH_PX] = paint
        column = drop_map.put_text(image, text, column + SWATCH_PX + 4, row) + LEGEND_GAP

    drop_map.write_png(args.out, image)
    print(f"eco2 picture: {args.out}, {WIDTH_PX} x {height_px} px, {len(used)} spare cells used in "
          f"{len(used_groups)} groups, {len(new_nets)} new nets of {new_length:.0f} um, "
          f"{len(release_nets)} release nets re-pinned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
