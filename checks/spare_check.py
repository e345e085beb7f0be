#!/usr/bin/env python3
# ============================================================================
# spare_check.py   placed spare cell groups of a level
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Specification
# ============================================================================

GROUP_CELLS = [
    ("flop",   "sg13g2_sdfrbpq_1", 1),
    ("clkbuf", "sg13g2_buf_4",     1),
    ("buf",    "sg13g2_buf_1",     2),
    ("inv",    "sg13g2_inv_1",     2),
    ("nand",   "sg13g2_nand2_1",   2),
    ("nor",    "sg13g2_nor2_1",    2),
    ("aoi",    "sg13g2_a21oi_1",   1),
    ("oai",    "sg13g2_o21ai_1",   1),
    ("aoi22",  "sg13g2_a22oi_1",   1),
    ("xnor",   "sg13g2_xnor2_1",   1),
    ("diode",  "sg13g2_antennanp", 1),
    ("tielo",  "sg13g2_tielo",     4),
    ("tiehi",  "sg13g2_tiehi",     1),
]
TIE_LOW            = ("sg13g2_tielo", "L_LO")
TIE_HIGH           = ("sg13g2_tiehi", "L_HI")
HIGH_INPUTS        = {("flop", "RESET_B")}
TIE_LOAD_LIMIT     = 8
DISTANCE_LIMIT_UM  = 250.0
FILLER_PREFIXES    = ("sg13g2_fill_", "sg13g2_decap_")

ROLES        = sorted({role for role, _, _ in GROUP_CELLS}, key=len, reverse=True)
GROUP_NAME   = re.compile(r"spare_g(\d{2})_(\S+)$")
TIE_NET_NAME = re.compile(r"spare_g(\d{2})_tie\d+$")
POWER_USES   = ("POWER", "GROUND")


class CannotRun(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def role_of(rest):
    for role in ROLES:
        if rest.startswith(role) and rest[len(role):].isdigit():
            return role
    return None


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF file {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split("#", 1)[0].replace(";", " ; ").split()
                if not tokens:
                    continue
                key = tokens[0]
                if key == "MACRO" and len(tokens) > 1:
                    macro = {"name": tokens[1], "class": "", "size": None, "pins": {}}
                    macros[tokens[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin["name"]:
                        pin = None
                    elif tokens[1] == macro["name"]:
                        macro = None
                elif key == "PIN" and len(tokens) > 1:
                    pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][tokens[1]] = pin
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = tokens[1]
                    elif key == "USE":
                        pin["use"] = tokens[1]
                elif key == "CLASS":
                    macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
                elif key == "SIZE" and len(tokens) >= 4 and tokens[2] == "BY":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
    if not macros:
        raise CannotRun("no MACRO in the LEF files " + " ".join(paths))
    for name, macro in macros.items():
        if macro["size"] is None and macro["class"].startswith(("CORE", "BLOCK")):
            raise CannotRun(f"the LEF of {name} gives no SIZE")
    return macros


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        raise CannotRun(f"the DEF has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise CannotRun(f"the DEF's {name} section has no end")
    return int(start.group(1)), text[start.end():end]


def read_components(body, declared):
    components = {}
    statements = 0
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CannotRun(f"unreadable component statement: {' '.join(tokens[:8])}")
        statements += 1
        name = unescape(tokens[1])
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    raise CannotRun(f"unreadable placement of component {name}")
        components[name] = (tokens[2], place)
    if statements != declared:
        raise CannotRun(f"COMPONENTS declares {declared} components, {statements} were read")
    return components


# Only each net's connections are read. Its routing follows the first '+'
# outside a connection and runs to the ';' that ends the statement.
def read_nets(body, declared):
    nets = {}
    by_pin = defaultdict(list)
    wildcards = defaultdict(list)
    state = "idle"
    name = None
    inside = False
    connection = []
    for line in body.split("\n"):
        if state == "routing":
            if line.rstrip().endswith(";"):
                state = "idle"
            continue
        tokens = line.split()
        if not tokens:
            continue
        start = 0
        if state == "idle":
            if tokens[0] != "-" or len(tokens) < 2:
                raise CannotRun(f"unreadable line in NETS: {line.strip()[:80]}")
            name = unescape(tokens[1])
            if name in nets:
                raise CannotRun(f"net {name} is given twice")
            nets[name] = []
            state = "connections"
            start = 2
        for token in tokens[start:]:
            if inside:
                if token != ")":
                    connection.append(token)
                    continue
                inside = False
                if len(connection) < 2:
                    raise CannotRun(f"unreadable connection in net {name}")
                inst, pin = unescape(connection[0]), unescape(connection[1])
                nets[name].append((inst, pin))
                if inst == "*":
                    wildcards[pin].append(name)
                else:
                    by_pin[(inst, pin)].append(name)
            elif token == "(":
                inside = True
                connection = []
            elif token == "+":
                state = "routing"
                break
            elif token == ";":
                state = "idle"
                break
            else:
                raise CannotRun(f"unreadable token {token} in net {name}")
        if state == "routing" and tokens[-1] == ";":
            state = "idle"
    if state != "idle" or inside:
        raise CannotRun(f"net {name} has no end")
    if len(nets) != declared:
        raise CannotRun(f"NETS declares {declared} nets, {len(nets)} were read")
    return nets, by_pin, wildcards


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF file {path}")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not design or not units or not die:
        raise CannotRun(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    declared, body = section(text, "COMPONENTS")
    components = read_components(body, declared)
    declared, body = section(text, "NETS")
    nets, by_pin, wildcards = read_nets(body, declared)
    return {
        "design": design.group(1),
        "dbu": int(units.group(1)),
        "die": (min(xs), min(ys), max(xs), max(ys)),
        "components": components,
        "nets": nets,
        "by_pin": by_pin,
        "wildcards": wildcards,
    }


# ============================================================================
# Mapping of a metal-only change
# ============================================================================

# Each line is INSTANCE PIN NET, with names as the DEF writes them and '-'
# for a pin that must be left open.
def read_mapping(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no mapping file {path}")
    mapping = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = re.split(r"(?:^|\s)#", line, maxsplit=1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise CannotRun(f"{path} line {number} is not 'INSTANCE PIN NET': {line.strip()[:80]}")
            inst, pin, net = words
            key = (unescape(inst), unescape(pin))
            if key in mapping:
                raise CannotRun(f"{path} line {number} gives {inst} {pin} a second time")
            mapping[key] = {"line": number, "inst": inst, "pin": pin, "net": net,
                            "expected": None if net == "-" else unescape(net)}
    if not mapping:
        raise CannotRun(f"{path} holds no mapping line")
    return mapping


def centre(macro, place, dbu):
    width, height = macro["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2.0, y / dbu + height / 2.0


# ============================================================================
# Checks
# ============================================================================

def check(layout, macros, level, expected_groups, faults, mapping=None):
    dbu = layout["dbu"]
    components = layout["components"]
    nets = layout["nets"]
    by_pin = layout["by_pin"]
    x0, y0, x1, y1 = (value / dbu for value in layout["die"])

    if layout["design"] != level:
        faults.append(f"the DEF's design is {layout['design']}, not {level}")

    # ------------------------------------------------------------ groups
    expected = {}
    for role, master, count in GROUP_CELLS:
        for k in range(count):
            expected[f"{role}{k}"] = (role, master)

    groups = defaultdict(dict)
    unknown_masters = defaultdict(list)
    logic = []
    for name, (master, place) in components.items():
        macro = macros.get(master)
        if macro is None:
            unknown_masters[master].append(name)
        if name.startswith("spare_"):
            match = GROUP_NAME.match(name)
            if not match:
                faults.append(f"{name} does not follow spare_g<NN>_<role><k>")
                continue
            groups[int(match.group(1))][name] = (match.group(2), master, place)
        elif macro and macro["class"].startswith("CORE") and not master.startswith(FILLER_PREFIXES):
            logic.append((name, macro, place))
    for master, names in sorted(unknown_masters.items()):
        which = f"{names[0]} is a" if len(names) == 1 else f"{len(names)} components ({names[0]} and others) are"
        faults.append(f"{which} {master}, which no LEF given describes")

    if not groups:
        faults.append(f"the DEF of {level} holds no spare cell")
    numbers = set(groups)
    wanted = set(range(1, expected_groups + 1))
    if numbers != wanted:
        missing = ", ".join(f"{number:02d}" for number in sorted(wanted - numbers))
        beyond = ", ".join(f"{number:02d}" for number in sorted(numbers - wanted))
        details = "".join([f", without {missing}" if numbers and missing else "",
                           f", with {beyond} beyond" if beyond else ""])
        faults.append(f"{len(numbers)} groups where {expected_groups} are expected "
                      f"(01 to {expected_groups:02d}){details}")

    centres = {}
    summary = {}
    for number in sorted(groups):
        prefix = f"spare_g{number:02d}_"
        cells = groups[number]
        for rest, (role, master) in expected.items():
            name = prefix + rest
            if name not in cells:
                faults.append(f"group {number:02d} has no {name} ({master})")
            elif cells[name][1] != master:
                faults.append(f"{name} is a {cells[name][1]}, the specification asks for {master}")
        for name, (rest, master, place) in sorted(cells.items()):
            if rest not in expected:
                faults.append(f"group {number:02d} holds {name} ({master}), which is not one of its cells")

        points = []
        for name, (rest, master, place) in sorted(cells.items()):
            if place is None:
                faults.append(f"{name} is not placed")
                continue
            if master not in macros:
                continue
            x, y = centre(macros[master], place, dbu)
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) lies outside the die")
            points.append((x, y))
        if points:
            centres[number] = (sum(x for x, _ in points) / len(points),
                               sum(y for _, y in points) / len(points))
        summary[number] = {"cells": len(cells), "ties": 0, "load": 0}

    # -------------------------------------------------------- spare pins
    tie_cells = {TIE_LOW[0]: TIE_LOW[1], TIE_HIGH[0]: TIE_HIGH[1]}
    used = {inst for inst, _ in mapping or {} if inst in components and GROUP_NAME.match(inst)}
    unused_note = "" if mapping is None else "; the mapping does not use the cell"
    spare_pins = set()
    for number in sorted(groups):
        own = re.compile(rf"spare_g{number:02d}_tie\d+$")
        for name, (rest, master, place) in sorted(groups[number].items()):
            if master not in macros:
                continue
            role = role_of(rest)
            # used spares, held to the mapping alone
            if name in used:
                missing = [pin["name"] for pin in macros[master]["pins"].values()
                           if pin["use"] not in POWER_USES and (name, pin["name"]) not in mapping]
                if missing:
                    faults.append(f"{name} is used, the mapping gives no net for {', '.join(sorted(missing))}")
                continue
            for pin in sorted(macros[master]["pins"].values(), key=lambda item: item["name"]):
                if pin["use"] in POWER_USES:
                    continue
                spare_pins.add(pin["name"])
                on = by_pin.get((name, pin["name"]), [])
                if pin["direction"] == "OUTPUT":
                    if master in tie_cells:
                        for net in on:
                            if not own.match(net):
                                faults.append(f"{name} {pin['name']} drives net {net}, "
                                              f"not a tie net of group {number:02d}")
                    else:
                        for net in on:
                            faults.append(f"{name} output {pin['name']} is on net {net}{unused_note}")
                    continue
                if not on:
                    faults.append(f"{name} {pin['name']} is on no net")
                    continue
                if len(on) > 1:
                    faults.append(f"{name} {pin['name']} is on {len(on)} nets ({', '.join(on)})")
                for net in on:
                    if not own.match(net):
                        faults.append(f"{name} {pin['name']} is on net {net}, "
                                      f"not a tie net of group {number:02d}{unused_note}")
                        continue
                    tie = TIE_HIGH if (role, pin["name"]) in HIGH_INPUTS else TIE_LOW
                    drivers = [inst for inst, term in nets[net]
                               if inst in components and components[inst][0] in tie_cells
                               and term == tie_cells[components[inst][0]]]
                    if len(drivers) == 1 and components[drivers[0]][0] != tie[0]:
                        faults.append(f"{name} {pin['name']} is on {net}, driven by {drivers[0]}, "
                                      f"where the specification asks for a {tie[0]}")

    for pin in sorted(spare_pins & set(layout["wildcards"])):
        faults.append(f"net {layout['wildcards'][pin][0]} connects ( * {pin} ), which would reach spare pins")

    # ---------------------------------------------------------- tie nets
    for net in sorted(nets):
        match = TIE_NET_NAME.match(net)
        if not match:
            continue
        number = int(match.group(1))
        prefix = f"spare_g{number:02d}_"
        drivers = []
        loads = []
        for inst, term in nets[net]:
            if inst == "PIN":
                faults.append(f"tie net {net} reaches the port {term}")
                continue
            if inst not in components:
                faults.append(f"tie net {net} connects {inst}, which is not a component")
                continue
            macro = macros.get(components[inst][0])
            if macro is None:
                continue
            pin = macro["pins"].get(term)
            if pin is None:
                faults.append(f"tie net {net} connects {inst} {term}, which its cell does not have")
            elif pin["direction"] == "OUTPUT":
                drivers.append((inst, term))
            else:
                loads.append((inst, term))
                # A spare input of another group has been reported from its
                # own side already.
                if not inst.startswith(prefix) and not inst.startswith("spare_") \
                        and (inst, term) not in (mapping or {}):
                    faults.append(f"tie net {net} reaches {inst} {term}, outside group {number:02d}")
        if not drivers:
            # A change may leave behind a tie net with neither driver nor load.
            if loads or mapping is None:
                faults.append(f"tie net {net} has no driver")
        elif len(drivers) > 1:
            faults.append(f"tie net {net} has {len(drivers)} drivers "
                          f"({', '.join(f'{inst} {term}' for inst, term in drivers)})")
        else:
            inst, term = drivers[0]
            master = components[inst][0]
            if not inst.startswith(prefix) or (master, term) not in (TIE_LOW, TIE_HIGH):
                faults.append(f"tie net {net} is driven by {inst} {term} ({master}), "
                              f"not a tie cell of group {number:02d}")
        if len(loads) > TIE_LOAD_LIMIT:
            faults.append(f"tie net {net} has {len(loads)} loads, over {TIE_LOAD_LIMIT}")
        if number in summary:
            summary[number]["ties"] += 1
            summary[number]["load"] = max(summary[number]["load"], len(loads))

    for number in sorted(summary):
        x, y = centres.get(number, (float("nan"), float("nan")))
        print(f"group {number:02d}  centre ({x:8.2f}, {y:7.2f}) um  {summary[number]['cells']:2d} cells  "
              f"{summary[number]['ties']} tie nets  worst tie load {summary[number]['load']}")

    if mapping is not None:
        check_mapping(layout, macros, groups, mapping, used, faults)

    # ---------------------------------------------------------- distance
    if not logic:
        faults.append(f"the DEF of {level} holds no logic cell")
        return None, "worst distance: none, no logic cell"
    unplaced = [name for name, _, place in logic if place is None]
    if unplaced:
        which = (f"{unplaced[0]} is" if len(unplaced) == 1
                 else f"{len(unplaced)} logic cells ({unplaced[0]} and others) are")
        faults.append(f"{which} not placed")
    placed = [(name, centre(macro, place, dbu)) for name, macro, place in logic if place is not None]
    if not centres or not placed:
        faults.append(f"no logic cell lies within {DISTANCE_LIMIT_UM:.0f} um of a group")
        return None, "worst distance: none, no placed group or logic cell to measure"

    points = list(centres.items())
    worst = (-1.0, None, None, None)
    over = 0
    for name, (x, y) in placed:
        distance, number = min((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in points)
        if distance > DISTANCE_LIMIT_UM:
            over += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y), number)
    distance, name, (x, y), number = worst
    gx, gy = centres[number]
    line = (f"worst distance {distance:.2f} um: {name} at ({x:.2f}, {y:.2f}) to group {number:02d} "
            f"at ({gx:.2f}, {gy:.2f}), {len(placed)} logic cells")
    if over:
        lie = "cells lie" if over > 1 else "cell lies"
        faults.append(f"{over} logic {lie} over {DISTANCE_LIMIT_UM:.0f} um from every group, "
                      f"the farthest {name} {distance:.2f} um from group {number:02d}")
    return distance, line


def check_mapping(layout, macros, groups, mapping, used, faults):
    # ----------------------------------------------------- mapping lines
    components = layout["components"]
    for (inst, pin), entry in sorted(mapping.items(), key=lambda item: item[1]["line"]):
        if inst not in components:
            faults.append(f"the mapping names {entry['inst']}, which is not a component")
            continue
        macro = macros.get(components[inst][0])
        if macro is not None:
            if pin not in macro["pins"]:
                faults.append(f"the mapping names {entry['inst']} {entry['pin']}, "
                              f"which its cell {components[inst][0]} does not have")
                continue
            if macro["pins"][pin]["use"] in POWER_USES:
                faults.append(f"the mapping names the supply pin {entry['pin']} of {entry['inst']}")
                continue
        found = layout["by_pin"].get((inst, pin), [])
        if entry["expected"] is None:
            if found:
                faults.append(f"{entry['inst']} {entry['pin']} is on net {', '.join(found)}, "
                              f"the mapping leaves it unconnected")
        elif found != [entry["expected"]]:
            where = f"net {', '.join(found)}" if found else "no net"
            faults.append(f"{entry['inst']} {entry['pin']} is on {where}, the mapping asks for {entry['net']}")

    # ---------------------------------------------------------- inventory
    roles = [role for role, _, _ in GROUP_CELLS]
    print(f"{'unused':8}  " + " ".join(f"{role:>6}" for role in roles) + "    left  used")
    totals = defaultdict(int)
    for number in sorted(groups):
        left = defaultdict(int)
        taken = 0
        for name, (rest, master, place) in groups[number].items():
            if name in used:
                taken += 1
            else:
                left[role_of(rest)] += 1
        for role in roles:
            totals[role] += left[role]
        totals["used"] += taken
        print(f"group {number:02d}  " + " ".join(f"{left[role]:6d}" for role in roles)
              + f"  {sum(left.values()):6d}  {taken:4d}")
    left = sum(totals[role] for role in roles)
    print(f"spares used: {totals['used']}, left: {left} of {left + totals['used']}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--show", type=int, default=100)
    parser.add_argument("--mapping")
    args = parser.parse_args()
    if args.groups < 1:
        parser.error("--groups must be 1 or more")

    try:
        macros = read_lefs(args.lef)
        layout = read_def(args.def_file)
        mapping = None if args.mapping is None else read_mapping(args.mapping)
    except CannotRun as reason:
        print(f"FAIL cannot run: {reason}")
        print(f"spare cells: FAIL ({args.level}, cannot run)")
        return 2

    faults = []
    distance, line = check(layout, macros, args.level, args.groups, faults, mapping)
    for fault in faults[:args.show]:
        print("FAIL " + fault)
    if len(faults) > args.show:
        print(f"FAIL {len(faults) - args.show} more faults not shown")
    print(line)

    if faults:
        print(f"spare cells: FAIL ({args.level}, {len(faults)} fault{'s' if len(faults) > 1 else ''})")
        return 1
    used = ""
    if mapping is not None:
        spares = {inst for inst, _ in mapping if GROUP_NAME.match(inst)}
        used = f", {len(spares)} spares used as the mapping's {len(mapping)} lines say"
    print(f"spare cells: PASS ({args.level}, {args.groups} groups, worst distance {distance:.2f} um{used})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
