#!/usr/bin/env python3
# ============================================================================
# drop_map.py   static drop map of a level's supply nets
# ============================================================================

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import klayout.db as kdb

PREFIX = "drop map"
BINS = 320

# A die wider than this against its height gets its panels stacked, any
# other die gets them side by side.
WIDE_DIE = 1.6
STACKED_PX = 960
SIDE_PX = 560
TEXT_PX = 12
MARGIN_PX = 10
BAR_PX = 16

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = np.array([226, 226, 226], dtype=np.uint8)
OUTLINE = np.array([96, 96, 96], dtype=np.uint8)
BLACK = np.array([0, 0, 0], dtype=np.uint8)

# Viridis at nine points, from no drop to the scale's top
COLOURS = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)

# DEF orientation as x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def fail(text):
    print(f"{PREFIX}: cannot run: {text}")
    sys.exit(2)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(error)


# ------------------------------------------------------------ drop analysis

def csv_rows(path, header):
    """Numbered fields of every row of an analysis CSV, after its header."""
    text = read_text(path)
    lines = text.splitlines()
    if text and not text.endswith("\n"):
        fail(f"{path}:{len(lines)}: the file ends inside the row '{lines[-1]}'")
    if not lines or lines[0].split(",") != header:
        fail(f"{path}: unexpected header {lines[:1]}")
    if len(lines) < 2:
        fail(f"{path} holds no row")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(header):
            fail(f"{path}:{number}: cannot read '{line}'")
        yield number, line, fields


def read_net(ir_dir, net, dbu):
    """Supply, sources and summary of one net's analysis."""
    script = read_text(Path(ir_dir) / f"{net}.tcl")
    log_path = Path(ir_dir) / f"{net}.log"
    log = read_text(log_path)

    found = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', script, re.M)
    if not found:
        fail(f"{ir_dir}/{net}.tcl gives no supply voltage")
    volts = float(found.group(1))

    found = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    entries = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                         found.group(1) if found else "")
    if not entries:
        fail(f"{ir_dir}/{net}.tcl gives no source")
    sources = [(layer, tuple(int(value) / dbu for value in box)) for layer, *box in entries]

    summary = {}
    for key, label, unit in (("supply", "Supply voltage", "V"), ("worst", "Worstcase IR drop", "V"),
                             ("power", "Total power", "W"), ("resistors", "Number of resistors", "")):
        found = re.search(rf"^{label}\s*:\s*(\S+)\s*{unit}$", log, re.M)
        if not found:
            fail(f"{log_path} has no line '{label}'")
        summary[key] = found.group(1)
    return {"name": net, "volts": volts, "ground": float(summary["supply"]) == 0.0,
            "sources": sources, "summary": summary}


def read_drops(path, net):
    """Pins of one net with their static drop in volts."""
    names, terminals, points, drops = [], [], [], []
    for number, line, fields in csv_rows(path, VOLTAGE_HEADER):
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if not all(map(math.isfinite, (x, y, volts))):
            fail(f"{path}:{number}: cannot read '{line}'")
        names.append(fields[0])
        terminals.append(fields[1])
        points.append((x, y))
        drops.append(volts if net["ground"] else net["volts"] - volts)
    return {"names": names, "terminals": terminals,
            "points": np.array(points), "drops": np.array(drops)}


# ------------------------------------------------------------------- layout

def read_def(path):
    """Units, die, component count and placements of a DEF."""
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    corners = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
    xs, ys = zip(*corners)
    count = len(re.findall(r"^\s*- ", section.group(2), re.M))
    if count != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {count}")
    placed = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                        section.group(2), re.M)
    placements = [(name, cell, int(x) / dbu, int(y) / dbu, orient) for name, cell, x, y, orient in placed]
    return {"design": design.group(1), "dbu": dbu, "die": (min(xs), min(ys), max(xs), max(ys)),
            "components": count, "placements": placements}


def read_blocks(lef_paths):
    """Size of every macro of class BLOCK in the LEFs."""
    sizes = {}
    for path in lef_paths:
        macro, block, size = None, False, None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, block, size = words[1], False, None
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                if block and size:
                    sizes[macro] = size
                macro = None
    return sizes


def transform(points, orient, size, at):
    """Points of a block placed with a DEF orientation at a location."""
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    a, b, c, d = ORIENTATIONS[orient]
    width, height = size
    left = min(0, a * width) + min(0, b * height)
    bottom = min(0, c * width) + min(0, d * height)
    x = a * points[:, 0] + b * points[:, 1] - left + at[0]
    y = c * points[:, 0] + d * points[:, 1] - bottom + at[1]
    return np.column_stack((x, y))


def outlines(layout, sizes):
    boxes = []
    for name, cell, x, y, orient in layout["placements"]:
        if cell in sizes:
            corners = transform(np.array([(0.0, 0.0), sizes[cell]]), orient, sizes[cell], (x, y))
            boxes.append((*corners.min(axis=0), *corners.max(axis=0)))
    return boxes


def compose(outer, outer_layout, inner, inner_layout, inner_boxes):
    """Outer pins, with each inner block's own pins raised by the outer drop at that block."""
    die = inner_layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    rows = {name: index for index, name in enumerate(outer["names"])}
    keep = np.ones(len(outer["names"]), dtype=bool)
    points, drops, boxes = [outer["points"]], [outer["drops"]], []
    for name, cell, x, y, orient in outer_layout["placements"]:
        if cell != inner_layout["design"]:
            continue
        if name not in rows:
            fail(f"the outer analysis has no pin of {name}")
        keep[rows[name]] = False
        local = inner["points"] - np.array(die[:2])
        points.append(transform(local, orient, size, (x, y)))
        drops.append(inner["drops"] + outer["drops"][rows[name]])
        for box in inner_boxes:
            corners = transform(np.array([box[:2], box[2:]]) - np.array(die[:2]), orient, size, (x, y))
            boxes.append((*corners.min(axis=0), *corners.max(axis=0)))
    if len(points) == 1:
        fail(f"the outer layout places no {inner_layout['design']}")
    points[0], drops[0] = outer["points"][keep], outer["drops"][keep]
    return {"points": np.vstack(points), "drops": np.concatenate(drops)}, boxes


# ------------------------------------------------------------------ picture

def text_mask(string, height):
    """Coverage of a line of text, one value a pixel, rows from the top."""
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, 0.001, 1.0)
    pitch = round(generator.dheight() * 1000 / height)
    columns = max(1, math.ceil(region.bbox().right / pitch))
    areas = region.rasterize(kdb.Point(0, -100), kdb.Vector(pitch, pitch), columns, height)
    return np.clip(np.flipud(np.array(areas, dtype=float)) / pitch ** 2, 0.0, 1.0)


def put_text(image, string, x, y, colour=BLACK):
    mask = text_mask(string, TEXT_PX)
    height, width = mask.shape
    width = min(width, image.shape[1] - x)
    mask = mask[:, :width, None]
    area = image[y:y + height, x:x + width].astype(float)
    image[y:y + height, x:x + width] = (area * (1 - mask) + colour * mask).astype(np.uint8)
    return x + width


def colour(values):
    positions = np.linspace(0.0, 1.0, len(COLOURS))
    return np.stack([np.interp(values, positions, COLOURS[:, channel]) for channel in range(3)],
                    axis=-1).astype(np.uint8)


def frame(image, left, top, right, bottom, paint):
    """One pixel rectangle, clipped to the image."""
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    image[top, left:right + 1] = paint
    image[bottom, left:right + 1] = paint
    image[top:bottom + 1, left] = paint
    image[top:bottom + 1, right] = paint


def draw(panels, die, boxes, title):
    """Picture of the worst drop a bin, one panel a net on a shared scale."""
    width, height = die[2] - die[0], die[3] - die[1]
    step = max(width, height) / BINS
    columns, rows = math.ceil(width / step), math.ceil(height / step)
    stacked = width / height > WIDE_DIE
    scale = max(1, round((STACKED_PX if stacked else SIDE_PX) / columns))
    panel_width, panel_height = columns * scale, rows * scale

    top_mv = max(float(panel["drops"].max()) for panel in panels) * 1e3
    span_mv = top_mv if top_mv > 0 else 1.0

    line = TEXT_PX + 6
    if stacked:
        places = [(MARGIN_PX, 2 * line + index * (panel_height + line)) for index in range(len(panels))]
    else:
        places = [(MARGIN_PX + index * (panel_width + MARGIN_PX), 2 * line) for index in range(len(panels))]
    bar_left = max(x for x, _ in places) + panel_width + 2 * MARGIN_PX
    image_width = bar_left + BAR_PX + 8 + 5 * TEXT_PX
    image_height = max(y for _, y in places) + panel_height + MARGIN_PX
    image = np.full((image_height, image_width, 3), 255, dtype=np.uint8)
    put_text(image, title, MARGIN_PX, MARGIN_PX // 2)

    for panel, (left, top) in zip(panels, places):
        worst = np.full((rows, columns), -1.0)
        column = np.clip(((panel["points"][:, 0] - die[0]) / step).astype(int), 0, columns - 1)
        row = np.clip(((panel["points"][:, 1] - die[1]) / step).astype(int), 0, rows - 1)
        np.maximum.at(worst, (row, column), panel["drops"] * 1e3)

        # A wide cell can cover a bin without its pin point lying in it, which
        # would show as a hole. An empty bin between two full ones takes their
        # worst, while the edge of a macro stays empty.
        padded = np.pad(worst, 1, constant_values=-1.0)
        west, east = padded[1:-1, :-2], padded[1:-1, 2:]
        south, north = padded[:-2, 1:-1], padded[2:, 1:-1]
        across = (west >= 0) & (east >= 0)
        along = (south >= 0) & (north >= 0)
        hole = (worst < 0) & (across | along)
        fill = np.maximum(np.where(across, np.maximum(west, east), -1.0),
                          np.where(along, np.maximum(south, north), -1.0))
        worst[hole] = fill[hole]

        bins = colour(np.clip(worst, 0, None) / span_mv)
        bins[worst < 0] = EMPTY
        pixels = np.repeat(np.repeat(np.flipud(bins), scale, axis=0), scale, axis=1)
        image[top:top + panel_height, left:left + panel_width] = pixels

        for x0, y0, x1, y1 in boxes:
            frame(image,
                  left + round((x0 - die[0]) / step * scale),
                  top + panel_height - 1 - round((y1 - die[1]) / step * scale),
                  left + round((x1 - die[0]) / step * scale) - 1,
                  top + panel_height - 1 - round((y0 - die[1]) / step * scale),
                  OUTLINE)
        frame(image, left - 1, top - 1, left + panel_width, top + panel_height, BLACK)
        put_text(image, panel["label"], left, top - line + 2)

    bar_top = places[0][1]
    bar_bottom = places[-1][1] + panel_height
    levels = np.linspace(1.0, 0.0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, bar_left:bar_left + BAR_PX] = colour(levels)[:, None, :]
    frame(image, bar_left - 1, bar_top - 1, bar_left + BAR_PX, bar_bottom, BLACK)
    put_text(image, f"{top_mv:.2f}", bar_left + BAR_PX + 6, bar_top)
    put_text(image, "0.00", bar_left + BAR_PX + 6, bar_bottom - TEXT_PX)
    return image, top_mv


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    try:
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    except OSError as error:
        fail(error)


# --------------------------------------------------------------------- level

def picture(signoff, def_path, lefs, nets, run, inner=None, inner_def=None):
    """Drop map of a level, with the inner level composed into its instances."""
    layout = read_def(def_path)
    sizes = read_blocks(lefs)
    boxes = outlines(layout, sizes)
    inner_layout = read_def(inner_def) if inner else None
    inner_boxes = outlines(inner_layout, sizes) if inner else []

    panels, placed_boxes = [], []
    for name in nets:
        net = read_net(Path(signoff) / "ir", name, layout["dbu"])
        pins = read_drops(Path(signoff) / "ir" / f"{name}.voltage.csv", net)
        panel = {"label": name, "points": pins["points"], "drops": pins["drops"]}
        if inner:
            inner_net = read_net(Path(inner) / "ir", name, inner_layout["dbu"])
            inner_pins = read_drops(Path(inner) / "ir" / f"{name}.voltage.csv", inner_net)
            composed, placed_boxes = compose(pins, layout, inner_pins, inner_layout, inner_boxes)
            panel.update(composed)
        panels.append(panel)

    title = f"{layout['design']} static drop in millivolts, run {run}"
    return draw(panels, layout["die"], boxes + placed_boxes, title)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--inner")
    parser.add_argument("--inner-def")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.inner) != bool(args.inner_def):
        fail("--inner and --inner-def go together")

    image, top_mv = picture(args.signoff, args.def_path, args.lef, args.net, args.run,
                            args.inner, args.inner_def)
    write_png(args.out, image)
    print(f"drop map: {args.out}, {image.shape[1]} x {image.shape[0]} px, scale 0 to {top_mv:.3f} mV")


if __name__ == "__main__":
    main()
