#!/usr/bin/env python3
# ============================================================================
# abstract_antenna.py   sector abstract antenna values against its pins
# ============================================================================

import argparse
import re
import sys

TOLERANCE = 0.005


def read_cell_pins(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin_body))
                diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin_body))
                areas[(macro, pin)] = (gate, diff)
    return areas


def read_port_loads(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    masters = dict(re.findall(r"\n    - (\S+) (\S+)", text[start:text.index("END COMPONENTS", start)]))
    nets = text[text.index("\nNETS "):]
    loads = {}
    for port, body in re.findall(r"\n    - \S+ \( PIN (\S+) \)(.*?)(?:\+ USE|;)", nets, re.S):
        loads[port] = [(masters[inst], pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return loads


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)]
        diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)]
        pins[pin] = (gate, diff)
    return pins


# A pin whose net climbs through several layers inside the block states
# an area for each layer, each counting what is joined up to it, so the
# largest is the pin's whole area.
def compare(name, kind, stated, expected, problems):
    if expected == 0.0:
        if stated:
            problems.append("%s states %s %.4f um2, but no pin behind it has one" % (name, kind, max(stated)))
        return
    if not stated:
        problems.append("%s has no %s (expected %.4f um2)" % (name, kind, expected))
    elif abs(max(stated) - expected) > TOLERANCE * expected:
        problems.append("%s states %s %.4f um2, its pins give %.4f um2" % (name, kind, max(stated), expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_cell_pins(args.lef)
    loads = read_port_loads(args.def_file)
    pins = read_abstract(args.abstract)
    if not pins:
        sys.exit("abstract antenna: FAIL, no signal pin read from %s" % args.abstract)

    problems = []
    with_gate = 0
    for name, (gate, diff) in sorted(pins.items()):
        if name not in loads:
            problems.append("%s has no net in the layout" % name)
            continue
        expected_gate = 0.0
        expected_diff = 0.0
        for master, pin in loads[name]:
            if (master, pin) not in cells:
                problems.append("%s reaches %s/%s, which no LEF describes" % (name, master, pin))
                continue
            expected_gate += cells[(master, pin)][0]
            expected_diff += cells[(master, pin)][1]
        compare(name, "ANTENNAGATEAREA", gate, expected_gate, problems)
        compare(name, "ANTENNADIFFAREA", diff, expected_diff, problems)
        with_gate += 1 if gate else 0

    for problem in problems:
        print("FAIL " + problem)
    print("abstract antenna: %d signal pins, %d with gate area, %d problems"
          % (len(pins), with_gate, len(problems)))
    if problems:
        print("abstract antenna: FAIL")
        return 1
    print("abstract antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
