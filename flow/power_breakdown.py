#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   power of a level by group and by unit
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock network", "register clock pins", "register data",
          "combinational", "memories", "leakage"]
CLOCK_PORTS = ["core_clk", "reg_clk", "tck"]
BUFFER_INPUT = {"A"}
GATE_INPUT = {"CLK"}
GATE_OUTPUT = {"GCLK"}


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# ------------------------------------------------------------------- units
# A register's unit is its instance path up to the first level below the
# level's own module, lanes and sets kept apart. Registers of the level's
# own module are named by their register.
def unit_of(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        stem = re.sub(r"\[\d+\].*|\$.*", "", name)
        if stem.startswith("spare_"):
            return "spare cells"
        if level == "mtp_sector" and stem == "bank_data":
            return "bank read registers"
        return f"{level} ({stem})"
    if parts[0].startswith("g_") and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[n]", f"{parts[0]}.{parts[1]}")
    return parts[0]


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dll|dlh)", cell) is not None


def is_clock_gate(cell):
    return "lgcp" in cell


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_memory(cell):
    return cell.startswith("RM_")


# ------------------------------------------------------------ connectivity
def read_nets(path):
    drivers = {}
    loads = collections.defaultdict(list)
    for row in read_table(path):
        for load in row["loads"].split():
            inst, pin = load.rsplit("/", 1)
            loads[row["net"]].append((inst, pin))
        if row["driver"]:
            drivers[row["net"]] = (row["driver"], row["driver_pin"])
    outputs = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        outputs[inst].append(net)
    return loads, outputs


# The clock network is every buffer, inverter and clock gate reached from
# a clock port through buffer inputs and clock gate clock pins.
def clock_network(cells, loads, outputs):
    network = set()
    queue = [net for net in CLOCK_PORTS if net in loads]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for inst, pin in loads[net]:
            cell = cells.get(inst, "")
            passes = (is_buffer(cell) and pin in BUFFER_INPUT) or (is_clock_gate(cell) and pin in GATE_INPUT)
            if not passes or inst in network:
                continue
            network.add(inst)
            for out in outputs[inst]:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return network


# A cell that is not a register is given the unit that most of the
# registers and memories first reached from its outputs belong to.
def cone_units(cells, loads, outputs, units):
    memo = {}

    def reached(inst, depth):
        if inst in units:
            return collections.Counter({units[inst]: 1})
        if inst in memo:
            return memo[inst]
        memo[inst] = collections.Counter()
        total = collections.Counter()
        if depth < 64:
            for net in outputs[inst]:
                for load, _ in loads[net]:
                    total.update(reached(load, depth + 1))
        memo[inst] = total
        return total

    sys.setrecursionlimit(100000)
    result = {}
    for inst in cells:
        if inst in units:
            continue
        counts = reached(inst, 0)
        result[inst] = counts.most_common(1)[0][0] if counts else "level ports"
    return result


# ------------------------------------------------------------------- table
def breakdown(level, folder, signoff_report, inner_report):
    rows = read_table(folder / "instances.tsv")
    clock_only = {row["instance"]: float(row["clock_internal_w"])
                  for row in read_table(folder / "register_clock.tsv")}
    loads, outputs = read_nets(folder / "nets.tsv")
    cells = {row["instance"]: row["cell"] for row in rows}

    units = {}
    for inst, cell in cells.items():
        if is_register(cell) or is_memory(cell):
            units[inst] = unit_of(inst, level) if not is_memory(cell) else "memories"
    network = clock_network(cells, loads, outputs)
    for inst in network:
        if is_clock_gate(cells[inst]) and "." in inst:
            units[inst] = unit_of(inst, level)
    others = cone_units({i: c for i, c in cells.items() if i not in network or i not in units},
                        loads, outputs, units)
    units.update({inst: unit for inst, unit in others.items() if inst not in units})

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for row in rows:
        inst, cell = row["instance"], row["cell"]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        unit = units.get(inst, "level ports")
        if is_memory(cell):
            group = "memories"
        elif inst in network:
            group = "clock network"
        elif is_register(cell):
            if inst not in clock_only:
                fail(f"no clock pin figure for register {inst}")
            table[unit]["register clock pins"] += clock_only[inst]
            internal -= clock_only[inst]
            group = "register data"
            counts[(unit, "registers")] += 1
        else:
            group = "combinational"
        table[unit][group] += internal + switching
        table[unit]["leakage"] += leakage
        if inst in network:
            counts[(unit, "clock cells")] += 1

    total = sum(sum(groups.values()) for groups in table.values())
    signoff_mw = None
    if signoff_report:
        signoff_mw = figure(signoff_report)
        # Partitions draw no power in the level's own table: sign-off adds
        # each instance's own figure.
        if inner_report:
            partitions = sum(1 for cell in cells.values() if cell == level_of(inner_report))
            signoff_mw -= partitions * figure(inner_report)
    return table, counts, total, signoff_mw, len(network)


def figure(path):
    report = json.loads(Path(path).read_text())
    value = report.get("figures", {}).get("power_mw")
    if value is None:
        fail(f"{path} has no power figure")
    return value


def level_of(path):
    return json.loads(Path(path).read_text()).get("top")


def write_rst(level, table, counts, total, signoff_mw, network_cells, run, out):
    by_group = collections.defaultdict(float)
    for groups in table.values():
        for group, watts in groups.items():
            by_group[group] += watts
    lines = [f"{level}: power by group and unit ({run})", "=" * 60, ""]
    lines.append(f"sum of instances   {total * 1e3:9.3f} mW")
    if signoff_mw is not None:
        lines.append(f"sign-off figure    {signoff_mw:9.3f} mW (the level's own cells and memories)")
    lines.append(f"clock network      {network_cells:6d} cells")
    lines += ["", f"{'group':24s} {'mW':>9s} {'share':>7s}"]
    for group in GROUPS:
        lines.append(f"{group:24s} {by_group[group] * 1e3:9.3f} {100 * by_group[group] / total:6.1f}%")
    lines += ["", f"{'unit':34s} {'regs':>5s} " + " ".join(f"{g.split()[0][:8]:>8s}" for g in GROUPS) + f" {'total':>8s}"]
    ordered = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    for unit, groups in ordered:
        values = " ".join(f"{groups[g] * 1e3:8.3f}" for g in GROUPS)
        lines.append(f"{unit:34s} {counts[(unit, 'registers')]:5d} {values} {sum(groups.values()) * 1e3:8.3f}")
    lines.append("")
    lines.append("Columns in mW: clock network, register clock pins, register data,")
    lines.append("combinational, memories, leakage.")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tables", required=True, help="folder of power_breakdown.tcl's tables")
    parser.add_argument("--report", help="sign-off report.json of the same run")
    parser.add_argument("--inner", help="report.json of the partition that the level holds")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    table, counts, total, signoff_mw, network_cells = breakdown(args.level, Path(args.tables), args.report, args.inner)
    if signoff_mw is not None and abs(total * 1e3 - signoff_mw) > 0.01 * signoff_mw:
        fail(f"the instances sum to {total * 1e3:.3f} mW, sign-off's figure is {signoff_mw:.3f} mW")
    write_rst(args.level, table, counts, total, signoff_mw, network_cells, args.run, args.out)


if __name__ == "__main__":
    main()
