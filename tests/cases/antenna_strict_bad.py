#!/usr/bin/env python3
# ============================================================================
# antenna_strict_bad.py   gates with long wires and broken antenna reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

WIRE_UM = 0.6

# name, x in um, Metal1 and Metal2 length in um, where a driver joins
# (None, "Metal1" or "Metal2")
GATES = {
    "good": [
        ("accepted", 0.0, 70.0, 0.0, None),
        ("below", 100.0, 50.0, 0.0, None),
        ("early_driver", 20.0, 100.0, 0.0, "Metal1"),
    ],
    "bad": [
        ("accepted", 0.0, 70.0, 0.0, None),
        ("below", 100.0, 50.0, 0.0, None),
        ("early_driver", 20.0, 100.0, 0.0, "Metal1"),
        ("late_driver", 40.0, 100.0, 20.0, "Metal2"),
        ("plain", 60.0, 40.0, 50.0, None),
    ],
}


def draw_gate(layout, cell, x, metal1_um, metal2_um, driver):
    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x + x0, y0, x + x1, y1))

    # Transistor with a 0.2 x 1.0 um gate and its poly contact
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.5, 1.1, 2.2)
    box(GATPOLY, 0.7, 1.5, 1.3, 2.2)
    box(CONT, 0.92, 1.77, 1.08, 1.93)
    box(METAL1, 0.7, 1.6, 1.3, 2.1)

    # Gate wire, Metal1 up and Metal2 on from its end
    end = 2.1 + metal1_um
    box(METAL1, 1.0 - WIRE_UM / 2, 2.1, 1.0 + WIRE_UM / 2, end)
    if metal2_um:
        box(VIA1, 0.9, end - 0.4, 1.09, end - 0.21)
        box(METAL2, 1.0 - WIRE_UM / 2, end - 0.5, 1.0 + WIRE_UM / 2, end - 0.5 + metal2_um)
        end = end - 0.5 + metal2_um
    if driver is None:
        return

    # Driver diffusion of 1 um2 beside the wire end, on its own Metal1
    box(ACTIV, 3.0, end - 1.0, 4.0, end)
    box(CONT, 3.42, end - 0.58, 3.58, end - 0.42)
    box(METAL1, 3.2, end - 0.8, 3.8, end - 0.2)
    if driver == "Metal1":
        box(METAL1, 0.7, end - 0.8, 3.8, end - 0.2)
    else:
        box(VIA1, 3.4, end - 0.6, 3.59, end - 0.41)
        box(METAL2, 0.7, end - 0.8, 3.8, end - 0.2)


def draw_via_stack(layout, cell, x):
    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x + x0, y0, x + x1, y1))

    # Gate of 0.2 x 10 um under a Metal1 and Metal2 plate of 10.2 um joined
    # by 34 x 34 Via1 cuts: 52 on each metal and 20.87 on Via1
    box(ACTIV, 0.0, 0.0, 2.0, 10.0)
    box(GATPOLY, 0.9, -0.5, 1.1, 11.1)
    box(GATPOLY, 0.7, 10.5, 1.3, 11.1)
    box(CONT, 0.92, 10.72, 1.08, 10.88)
    box(METAL1, 0.7, 10.6, 1.3, 11.1)
    box(METAL1, 0.0, 11.1, 10.2, 21.3)
    box(METAL2, 0.0, 11.1, 10.2, 21.3)
    for row in range(34):
        for column in range(34):
            left, bottom = 0.055 + 0.3 * column, 11.155 + 0.3 * row
            box(VIA1, left, bottom, left + 0.19, bottom + 0.19)


def write_gds(variant, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_strict_" + variant)
    for _name, x, metal1_um, metal2_um, driver in GATES[variant]:
        draw_gate(layout, cell, x, metal1_um, metal2_um, driver)
    if variant == "bad":
        draw_via_stack(layout, cell, 80.0)
    layout.write(str(path))


def write_report(variant, source, path):
    text = Path(source).read_text()
    if variant == "truncated":
        text = text[:len(text) // 2]
    elif variant == "empty":
        text = ('<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n'
                + re.search(r" <description>.*?</top-cell>\n", text, re.S).group(0)
                + " <tags/>\n <categories/>\n <cells/>\n <items/>\n</report-database>\n")
    elif variant == "garbled":
        text, count = re.subn(r"\[#m1_ratio\] float: 301\.5", "[#m1_ratio] float: 3O1.5", text, count=1)
        if count != 1:
            sys.exit(f"antenna_strict_bad: {source} has no Metal1 ratio of 301.5 to garble")
    elif variant == "noratio":
        text, count = re.subn(r"\s*<value>\[#sum_m1_m2\] float: [^<]*</value>", "", text, count=1)
        if count != 1:
            sys.exit(f"antenna_strict_bad: {source} has no Metal2 sum to take out")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--variant", choices=sorted(GATES), required=True)
    gds.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("--variant", choices=["truncated", "empty", "garbled", "noratio"], required=True)
    report.add_argument("source")
    report.add_argument("out")
    args = parser.parse_args()

    if args.command == "gds":
        write_gds(args.variant, args.out)
    else:
        write_report(args.variant, args.source, args.out)


if __name__ == "__main__":
    main()
