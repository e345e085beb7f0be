#!/usr/bin/env python3
# ============================================================================
# topmetal2_spacing.py   wide TopMetal2 line spacing (TM2.bR)
# ============================================================================

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"topmetal2 spacing: cannot run: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"topmetal2 spacing: cannot run: {args.gds} has {len(tops)} top cells")
        sys.exit(2)
    top = tops[0]
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"topmetal2 spacing: cannot run: {args.gds} has no TopMetal2 layer")
        sys.exit(2)

    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"topmetal2 spacing: cannot run: {args.gds} has no TopMetal2 shape")
        sys.exit(2)

    # Lines wider than 5 um are what an opening by half that width leaves.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # Each pair of facing edges closer than 5 um, between any line and a
    # wide one, that projects onto the other over more than 50 um
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)),
                                   metrics=kdb.Metrics.Projection,
                                   min_projection=int(round(RUN_UM / dbu)) + 1)

    print(f"{args.gds} top cell {top.name}: {metal.count()} TopMetal2 shapes, "
          f"{wide.count()} wider than {WIDE_UM:g} um")
    found = list(pairs.each())
    for pair in found[:args.show]:
        first, second = pair.first, pair.second
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.2f} um over "
              f"{min(first.length(), second.length()) * dbu:.1f} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if found:
        print(f"topmetal2 spacing: FAIL ({len(found)} places closer than {SPACE_UM:g} um beside a wide "
              f"line over more than {RUN_UM:g} um)")
        sys.exit(1)
    print(f"topmetal2 spacing: PASS (every wide line keeps {SPACE_UM:g} um over runs of {RUN_UM:g} um)")


if __name__ == "__main__":
    main()
