#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py   hand-off SDC slack against the sign-off run
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SESSION_SCRIPT = "checks/handoff_sdc.tcl"
SESSION_SECONDS = 1800
WORST = re.compile(r"^worst slack  setup (\S+) ns  hold (\S+) ns$", re.M)
SIDES = ("setup", "hold")


def cannot_run(text):
    print(f"handoff sdc: cannot run: {text}")
    sys.exit(2)


# ------------------------------------------------------------ sign-off run

def signoff_slacks(path, modes, corners):
    """Worst setup and hold slack of each mode and corner, in ns."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        cannot_run(f"the sign-off report {path} does not read: {error}")
    figures = report.get("checks", {}).get("slack", {}).get("figures")
    if not isinstance(figures, dict):
        cannot_run(f"{path} has no figures of the slack check")
    slacks, missing = {}, []
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                key = f"{side}_slack_{mode}_{corner}_ns"
                value = figures.get(key, {})
                value = value.get("value") if isinstance(value, dict) else None
                if not isinstance(value, (int, float)) or not math.isfinite(value):
                    missing.append(key)
                    continue
                slacks[mode, corner, side] = float(value)
    if missing:
        cannot_run(f"{path} lacks {', '.join(missing)}")
    return slacks


# -------------------------------------------------------- hand-off sessions

def session(args, libs, mode, corner):
    """Worst setup and hold slack of one plain timing session, or the reason it gave none."""
    folder = os.path.join(os.path.dirname(args.table), args.design)
    log_path = os.path.join(folder, f"{mode}.{corner}.log")
    environment = dict(os.environ,
                       DESIGN=args.design,
                       NETLIST=args.netlist,
                       LIB_FILES=" ".join(libs[corner]),
                       SDC_FILE=args.sdc.format(mode=mode),
                       SPEF_FILE=args.spef.format(corner=corner),
                       REPORT=os.path.join(folder, f"{mode}.{corner}.rpt"),
                       THREADS="1")
    command = ["sta", "-no_init", "-no_splash", "-exit", SESSION_SCRIPT]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {SESSION_SECONDS} s ({log_path})"
    except OSError as error:
        return None, f"sta did not start: {error}"
    text = open(log_path).read()
    found = WORST.search(text)
    if status != 0 or not found:
        reason = re.search(r"cannot run: (.*)", text)
        reason = reason.group(1) if reason else f"exit status {status}, no worst slack"
        return None, f"{reason} ({log_path})"
    try:
        return {"setup": float(found.group(1)), "hold": float(found.group(2))}, None
    except ValueError:
        return None, f"the worst slack line does not read ({log_path})"


# --------------------------------------------------------------------- table

def cell(value, width, digits):
    return f"{value:{width}.{digits}f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off SDC, with {mode}")
    parser.add_argument("--spef", required=True, help="parasitics, with {corner}")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    libs = {corner: [] for corner in args.corners}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if corner not in libs or not path:
            cannot_run(f"--lib {entry} names no corner of {' '.join(args.corners)}")
        libs[corner].append(path)
    inputs = [args.netlist, args.report] + [path for paths in libs.values() for path in paths]
    inputs += [args.sdc.format(mode=mode) for mode in args.modes]
    inputs += [args.spef.format(corner=corner) for corner in args.corners]
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        cannot_run(f"missing {' '.join(absent)}")
    for corner, paths in libs.items():
        if not paths:
            cannot_run(f"no library for {corner}")

    signoff = signoff_slacks(args.report, args.modes, args.corners)

    os.makedirs(os.path.join(os.path.dirname(args.table), args.design), exist_ok=True)
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(args, libs, *run), runs))

    lines = [f"{'level':<11} {'mode':<6} {'corner':<16} "
             f"{'setup sign-off':>14} {'hand-off':>9} {'diff ps':>8}   "
             f"{'hold sign-off':>13} {'hand-off':>9} {'diff ps':>8}"]
    problems, unrun = [], []
    for (mode, corner), (handoff, reason) in zip(runs, results):
        row = f"{args.design:<11} {mode:<6} {corner:<16} "
        for side, width in (("setup", 14), ("hold", 13)):
            expected = signoff[mode, corner, side]
            found = handoff[side] if handoff else None
            difference = (found - expected) * 1000 if handoff else None
            row += f"{cell(expected, width, 4)} {cell(found, 9, 4)} {cell(difference, 8, 1)}"
            row += "   " if side == "setup" else ""
            if difference is not None and abs(difference) > args.tolerance_ps:
                problems.append(f"FAIL {args.design} {mode} {corner} {side}: hand-off {found:.4f} ns, "
                                f"sign-off {expected:.4f} ns, {difference:+.1f} ps apart")
        lines.append(row)
        if reason:
            unrun.append(f"{mode} {corner}: {reason}")

    total = 2 * len(runs)
    if unrun:
        verdict = f"handoff sdc: cannot run: {args.design}, {'; '.join(unrun)}"
    elif problems:
        verdict = (f"handoff sdc: FAIL ({args.design}: {len(problems)} of {total} slacks more than "
                   f"{args.tolerance_ps:g} ps from sign-off)")
    else:
        verdict = f"handoff sdc: PASS ({args.design}: {total} slacks within {args.tolerance_ps:g} ps of sign-off)"
    text = "\n".join(lines + problems + [verdict]) + "\n"
    with open(args.table, "w") as table:
        table.write(text)
    print(text, end="")
    return 2 if unrun else 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
