# ============================================================================
# rev2_frozen.py   outline and pins of a DEF against release 1.3's
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", re.S)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"{path} cannot be read: {error.strerror}")
    die = re.search(r"^DIEAREA\s+(.*?)\s*;", text, re.M)
    start = re.search(r"^PINS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not die or not start or not end:
        raise ValueError(f"{path} has no outline or no pin section")
    pins = {}
    for block in text[start.end():end.start()].split(";"):
        if not block.strip():
            continue
        match = PIN.search(block)
        if not match:
            raise ValueError(f"{path}: cannot read the pin '{' '.join(block.split())[:80]}'")
        name, rest = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", rest):
            continue
        pins[name] = " ".join(rest.split())
    if not pins:
        raise ValueError(f"{path} holds no signal pin")
    return " ".join(die.group(1).split()), pins


def edge_order(pins):
    places = {}
    for name, text in pins.items():
        match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError(f"pin {name} is not placed")
        places[name] = (int(match.group(2)), int(match.group(3)))
    return [name for name, place in sorted(places.items(), key=lambda item: (item[1], item[0]))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="release 1.3's final DEF")
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    try:
        start_die, start_pins = read_def(args.start)
        die, pins = read_def(args.layout)
        faults = []
        if die != start_die:
            faults.append(f"outline {die} differs from {start_die}")
        for name in sorted(set(start_pins) | set(pins)):
            if name not in pins:
                faults.append(f"pin {name} is missing")
            elif name not in start_pins:
                faults.append(f"pin {name} is new")
            elif pins[name] != start_pins[name]:
                faults.append(f"pin {name} differs: {pins[name]}")
        if not faults and edge_order(pins) != edge_order(start_pins):
            faults.append("the pins stand in another order")
    except ValueError as error:
        print(f"frozen: cannot run: {error}")
        return 2
    for fault in faults[:20]:
        print(f"frozen: {args.level}: {fault}")
    if faults:
        print(f"frozen: FAIL ({args.level}, {len(faults)} differences from {args.start})")
        return 1
    print(f"frozen: PASS ({args.level}, outline and {len(pins)} signal pins as in {args.start})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
