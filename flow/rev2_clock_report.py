# ============================================================================
# rev2_clock_report.py   clock trees of two releases side by side
# ============================================================================

import argparse
import collections
import sys


class ReportError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise ReportError(f"{path} cannot be read: {error.strerror}")
    if not lines or not lines[0].startswith("design\t"):
        raise ReportError(f"{path} holds no measurement")
    table = {"cells": collections.Counter(), "sinks": collections.Counter(),
             "arrival": {}, "slew": {}, "macro_sinks": {}, "other_loads": {}, "timer_skew": {}}
    clocks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "cells":
                clock, level, role, master, count = fields[1:]
                table["cells"][(clock, int(level), role, master)] += int(count)
            elif kind == "sinks":
                clock, level, gated, count = fields[1:]
                table["sinks"][(clock, int(level), gated)] += int(count)
            elif kind == "arrival":
                clock, sink, count, low, mean, high = fields[1:]
                table["arrival"][(clock, sink)] = (int(count), float(low), float(mean), float(high))
            elif kind == "slew":
                clock, sink, slew = fields[1:]
                table["slew"][(clock, sink)] = float(slew)
            elif kind in ("macro_sinks", "other_loads"):
                clock, count = fields[1:]
                table[kind][clock] = int(count)
            elif kind == "timer_skew":
                clock, skew = fields[1:]
                table["timer_skew"][clock] = None if skew == "none" else float(skew)
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}, line {number}: cannot read '{line}'")
        if fields[1] not in clocks:
            clocks.append(fields[1])
    if not table["arrival"]:
        raise ReportError(f"{path} holds no clock arrival")
    table["clocks"] = clocks
    return table


def by_level(counter, clock, role):
    levels = collections.Counter()
    for (name, level, kind, master), count in counter.items():
        if name == clock and kind == role:
            levels[level] += count
    return levels


def level_text(levels):
    return " ".join(f"{level}:{levels[level]}" for level in sorted(levels)) or "none"


def arrival_text(table, clock, sink):
    entry = table["arrival"].get((clock, sink))
    if entry is None:
        return "none", "none"
    count, low, mean, high = entry
    return f"{low:.3f} / {mean:.3f} / {high:.3f}", f"{1000 * (high - low):.0f} ps"


def clock_rows(old, new, clock):
    rows = []

    def row(label, value):
        rows.append((label, value(old), value(new)))

    def depth(table):
        levels = [level for (name, level, gated) in table["sinks"] if name == clock]
        return f"{min(levels)} to {max(levels)}" if levels else "none"

    row("register levels", depth)
    row("buffers", lambda t: str(sum(by_level(t["cells"], clock, "buffer").values())))
    row("  by level", lambda t: level_text(by_level(t["cells"], clock, "buffer")))
    row("gates", lambda t: str(sum(by_level(t["cells"], clock, "gate").values())))
    row("  by level", lambda t: level_text(by_level(t["cells"], clock, "gate")))
    masters = sorted({key[3] for table in (old, new) for key in table["cells"] if key[0] == clock})
    for master in masters:
        row(f"  {master}", lambda t, m=master: str(sum(
            count for key, count in t["cells"].items() if key[0] == clock and key[3] == m)))
    row("registers free / gated", lambda t: "{} / {}".format(
        sum(c for (n, l, g), c in t["sinks"].items() if n == clock and g == "free"),
        sum(c for (n, l, g), c in t["sinks"].items() if n == clock and g == "gated")))
    row("macro clock pins", lambda t: str(t["macro_sinks"].get(clock, 0)))
    return rows


def corner_rows(old, new, clock, corner):
    rows = []
    macros = sorted({sink for table in (old, new) for (name, sink) in table["arrival"]
                     if name == clock and sink not in ("free", "gated")})
    sinks = [("free", "free registers"), ("gated", "gated registers")] + [(macro, f"{macro} pins") for macro in macros]
    for sink, label in sinks:
        texts = [arrival_text(table, clock, sink) for table in (old, new)]
        if all(text[0] == "none" for text in texts):
            continue
        rows.append((f"{corner}: {label}, insertion min / mean / max ns", texts[0][0], texts[1][0]))
        rows.append((f"{corner}: {label}, worst slew", *[
            f"{1000 * table['slew'][(clock, sink)]:.0f} ps" if (clock, sink) in table["slew"] else "none"
            for table in (old, new)]))
        if sink in ("free", "gated"):
            rows.append((f"{corner}: {label}, skew", texts[0][1], texts[1][1]))
    registers = []
    for table in (old, new):
        values = [table["arrival"][(clock, sink)] for sink in ("free", "gated") if (clock, sink) in table["arrival"]]
        registers.append(f"{1000 * (max(v[3] for v in values) - min(v[1] for v in values)):.0f} ps" if values else "none")
    rows.append((f"{corner}: all registers, skew", *registers))
    skews = []
    for table in (old, new):
        skew = table["timer_skew"].get(clock)
        skews.append("none" if skew is None else f"{skew:.3f} ns")
    rows.append((f"{corner}: timer's skew with macros and uncertainty", *skews))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar="NAME OLD_TABLES NEW_TABLES",
                        help="a level's name, then the old release's tables and the new one's, a corner each")
    parser.add_argument("--old", default="release 1.3")
    parser.add_argument("--new", default="release 2.0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = []
        for name, *paths in args.level:
            if len(paths) != 2 * len(args.corners):
                raise ReportError(f"{name}: {len(paths)} tables given for {len(args.corners)} corners of two releases")
            old_paths = paths[:len(args.corners)]
            new_paths = paths[len(args.corners):]
            tables = {path: read_table(path) for path in paths}
            clocks = tables[old_paths[0]]["clocks"]
            for path in paths[1:]:
                if tables[path]["clocks"] != clocks:
                    raise ReportError(f"{path} measures the clocks {tables[path]['clocks']}, not {clocks}")
            for clock in clocks:
                rows = clock_rows(tables[old_paths[0]], tables[new_paths[0]], clock)
                for corner, old_path, new_path in zip(args.corners, old_paths, new_paths):
                    rows += corner_rows(tables[old_path], tables[new_path], clock, corner)
                width = max(len(row[0]) for row in rows)
                column = max(len(args.old), *(len(row[1]) for row in rows))
                lines.append(f"{name}, {clock}")
                lines.append(f"  {'':{width}}  {args.old:{column}}  {args.new}")
                for label, old, new in rows:
                    lines.append(f"  {label:{width}}  {old:{column}}  {new}")
                lines.append("")
    except ReportError as error:
        print(f"clock report: cannot run: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
