#!/usr/bin/env python3
# ============================================================================
# speed_paths.py   worst setup slack of each register path class
# ============================================================================

import argparse
import json
import re
import sys

NS = 1e9
UM = 1e6


def group_of(pin):
    """Register or port group of a path's start or end pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = name.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def lane_of(pin):
    """The lane of a crossbar lane register, from its flattened index."""
    found = re.search(r"u_read_crossbar\.lane_(cell|payload|tile|valid)\[(\d+)\]", pin)
    if not found:
        return ""
    width = {"cell": 64, "payload": 25, "tile": 3, "valid": 1}[found.group(1)]
    return f"[lane {int(found.group(2)) // width}]"


def analyse(check):
    points = check.get("source_path", [])
    if not points:
        raise ValueError(f"path to {check.get('endpoint')} has no points")
    cell = wire = 0.0
    previous = None
    xs, ys = [], []
    for point in points:
        if "x" in point:
            xs.append(point["x"])
            ys.append(point["y"])
        if previous is not None:
            delta = point["arrival"] - previous["arrival"]
            same_instance = point.get("instance") and point.get("instance") == previous.get("instance")
            if same_instance:
                cell += delta
            else:
                wire += delta
        previous = point
    span = (max(xs) - min(xs) + max(ys) - min(ys)) * UM if xs else 0.0
    return cell * NS, wire * NS, span, len(points) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--classes", type=int, default=40)
    args = parser.parse_args()

    try:
        with open(args.paths) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"paths: FAIL: cannot read {args.paths}: {error}")
        return 1
    if not checks:
        print(f"paths: FAIL: {args.paths} holds no path")
        return 1

    classes = {}
    for check in checks:
        if "slack" not in check or "startpoint" not in check or "endpoint" not in check:
            print(f"paths: FAIL: a path of {args.paths} has no slack, start or end")
            return 1
        start, end = check["startpoint"], check["endpoint"]
        key = (group_of(start) + lane_of(start), group_of(end) + lane_of(end))
        slack = check["slack"] * NS
        entry = classes.setdefault(key, {"count": 0, "slack": None})
        entry["count"] += 1
        if entry["slack"] is None or slack < entry["slack"]:
            entry.update(slack=slack, start=start, end=end, check=check)

    lines = [f"# {args.label}: worst setup path of each class, {len(checks)} endpoints",
             f"{'slack':>7} {'cell':>6} {'wire':>6} {'span_um':>8} {'depth':>5} {'ends':>5}  start -> end"]
    for (start, end), entry in sorted(classes.items(), key=lambda item: item[1]["slack"])[:args.classes]:
        cell, wire, span, depth = analyse(entry["check"])
        lines.append(f"{entry['slack']:7.3f} {cell:6.3f} {wire:6.3f} {span:8.0f} {depth:5d} {entry['count']:5d}  "
                     f"{start} -> {end}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
