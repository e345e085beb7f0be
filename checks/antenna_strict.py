#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py   antenna ratios from the strict deck's report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ACCEPTED = 220.0

# ----------------------------------------------------------------------------
# Rules of the deck
# ----------------------------------------------------------------------------

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]

# Each rule of the deck in its order, with the value that holds its
# cumulative ratio, or None where the deck puts no ratio on the marker
RATIO_TAGS = {"Ant.a": None, "Ant.c": None}
for prefix in ("Ant.b_", "Ant.e_"):
    for index, (name, short) in enumerate(METALS):
        RATIO_TAGS[prefix + name] = "m1_ratio" if index == 0 else "sum_m1_" + short
for prefix in ("Ant.d_", "Ant.f_"):
    for index, (name, short) in enumerate(VIAS):
        RATIO_TAGS[prefix + name] = "sum_v1" if index == 0 else "sum_v1_" + short
RATIO_TAGS.update({"Ant.g": None, "Ant.h": None, "Ant.i": None})

# The accepted ratio is a margin on the metal rule Ant.b (limit 200) only,
# and a marker of any other rule fails. The strict deck counts no gate as
# protected, so a marker of Ant.e or Ant.f means that its edits did not take.
JUDGED = {rule for rule in RATIO_TAGS if rule.startswith("Ant.b_")}
DIODE_RULES = {rule for rule in RATIO_TAGS if rule.startswith(("Ant.e_", "Ant.f_"))}

SHAPE = re.compile(r"^(polygon|box|path|edge|edge-pair): \((.*)\)$")
TAGGED = re.compile(r"^\[#([A-Za-z_]\w*)\] float: ([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)$")
POINT = re.compile(r"([-+]?[\d.]+(?:[eE][-+]?\d+)?),([-+]?[\d.]+(?:[eE][-+]?\d+)?)")
LIMIT = re.compile(r"(?:=|:) *([\d.]+?)\.?$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------

def check_deck_run(log_path, status):
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CannotRun(f"no deck log: {error}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0:
        reason = f": {errors[0]}" if errors else f" (see {log_path})"
        raise CannotRun(f"the deck run failed with exit status {status}{reason}")
    if errors:
        raise CannotRun(f"the deck log reports {errors[0]}")
    if not any(line.endswith(": Executing rule Ant.i") for line in lines):
        raise CannotRun(f"the deck log {log_path} stops before the last rule Ant.i")


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------

def child_text(element, name, where):
    child = element.find(name)
    if child is None:
        raise CannotRun(f"{where} has no <{name}>")
    return (child.text or "").strip()


def read_report(path, top, deck):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise CannotRun(f"no report {path}")
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"{path} is no report database (root <{root.tag}>)")

    generator = child_text(root, "generator", path)
    if generator != f"drc: script='{deck}'":
        raise CannotRun(f"{path} was written by {generator!r}, not by the strict deck {deck}")
    if child_text(root, "top-cell", path) != top:
        raise CannotRun(f"{path} is of top cell {child_text(root, 'top-cell', path)!r}, not {top}")

    limits = {}
    categories = root.find("categories")
    for category in [] if categories is None else categories.findall("category"):
        name = child_text(category, "name", "a category")
        if name not in RATIO_TAGS:
            raise CannotRun(f"{path} has category {name!r}, which is no rule of the antenna deck")
        limit = LIMIT.search(child_text(category, "description", name))
        if RATIO_TAGS[name] and not limit:
            raise CannotRun(f"{path} gives no limit in the description of {name}")
        limits[name] = float(limit.group(1)) if limit else None
    if not limits:
        raise CannotRun(f"{path} holds no categories")
    missing = sorted(set(RATIO_TAGS) - set(limits))
    if missing:
        raise CannotRun(f"{path} lacks the rules {', '.join(missing)}, so the deck did not run to its end")

    items = root.find("items")
    if items is None:
        raise CannotRun(f"{path} has no <items>")
    markers = []
    for number, item in enumerate(items, 1):
        where = f"item {number} of {path}"
        if item.tag != "item":
            raise CannotRun(f"{where} is a <{item.tag}>")
        rule = child_text(item, "category", where).strip("'")
        if rule not in RATIO_TAGS:
            raise CannotRun(f"{where} is of unknown rule {rule!r}")
        cell = child_text(item, "cell", where)
        values = item.find("values")
        if values is None or not len(values):
            raise CannotRun(f"{where} ({rule}) has no values")
        shapes = []
        floats = {}
        for value in values:
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            tagged = TAGGED.match(text)
            if shape:
                shapes.append([(float(x), float(y)) for x, y in POINT.findall(shape.group(2))])
            elif tagged:
                floats[tagged.group(1)] = float(tagged.group(2))
            else:
                raise CannotRun(f"cannot parse value {text!r} of {where} ({rule})")
        points = [point for shape in shapes for point in shape]
        if not points:
            raise CannotRun(f"{where} ({rule}) has no marker shape")
        tag = RATIO_TAGS[rule]
        if tag and tag not in floats:
            raise CannotRun(f"{where} ({rule}) carries no {tag}, its ratio")
        box = (min(x for x, _ in points), min(y for _, y in points),
               max(x for x, _ in points), max(y for _, y in points))
        markers.append((rule, floats.get(tag) if tag else None, cell, box))
    return limits, markers


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(rule, ratio, limit, accepted):
    if rule in DIODE_RULES or ratio is None:
        return "fail"
    if ratio < limit:
        return "below"
    if rule not in JUDGED:
        return "fail"
    return "over" if ratio > accepted else "accepted"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--deck-log", required=True)
    parser.add_argument("--deck-status", type=int, required=True)
    parser.add_argument("--accepted", type=float, default=ACCEPTED)
    args = parser.parse_args()

    try:
        check_deck_run(args.deck_log, args.deck_status)
        limits, markers = read_report(args.report, args.top, args.deck)
    except CannotRun as error:
        print(f"antenna strict: cannot run: {error}")
        print("antenna strict: FAIL")
        return 2

    print(f"{args.report} top cell {args.top}: {len(limits)} rules, {len(markers)} markers")

    # Markers by rule
    states = {}
    worst = {}
    for rule in RATIO_TAGS:
        found = [marker for marker in markers if marker[0] == rule]
        found.sort(key=lambda marker: -1.0 if marker[1] is None else -marker[1])
        for _, ratio, cell, box in found:
            state = verdict(rule, ratio, limits[rule], args.accepted)
            states.setdefault(rule, []).append(state)
            shown = f"{ratio:10.2f}" if ratio is not None else f"{'--':>10}"
            print(f"  {rule:<16} {shown}  {state:<8} {cell} "
                  f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
            if ratio is not None and rule not in worst:
                worst[rule] = (ratio, cell, box)

    # Worst ratio of each rule
    print()
    print(f"{'rule':<16} {'limit':>8} {'markers':>8} {'worst':>10} {'accepted':>9} {'failing':>8}")
    failures = 0
    for rule in RATIO_TAGS:
        found = states.get(rule, [])
        failing = sum(1 for state in found if state in ("over", "fail"))
        failures += failing
        limit = f"{limits[rule]:g}" if limits[rule] is not None else "--"
        shown = f"{worst[rule][0]:.2f}" if rule in worst else "--"
        print(f"{rule:<16} {limit:>8} {len(found):>8} {shown:>10} {found.count('accepted'):>9} {failing:>8}")
    judged = [rule for rule in RATIO_TAGS if rule in JUDGED and rule in worst]
    if judged:
        rule = max(judged, key=lambda name: worst[name][0])
        ratio, cell, box = worst[rule]
        print(f"worst metal ratio {ratio:.2f} ({rule} in {cell} at {box[0]:.2f}, {box[1]:.2f})")
    else:
        print("worst metal ratio: no marker of Ant.b")

    if failures:
        print(f"antenna strict: FAIL ({failures} of {len(markers)} markers above the accepted ratio "
              f"{args.accepted:g} or of another rule)")
        return 1
    print(f"antenna strict: PASS ({len(markers)} markers, none above the accepted ratio {args.accepted:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
