#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   trace every scan chain of a gate netlist
# ============================================================================

import argparse
import json
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE = "spare_"

# Flops left off the chains by design, by module and register name (the
# instance name without bit indices and the synthesis suffix). Only these
# are exempt, so a new register of the TAP must be added here by name.
BY_DESIGN = {
    "mtp_top": {
        "reason": "the TAP's registers on tck (Lenana-MTP Specification, section 6)",
        "registers": (
            "u_tap.state",
            "u_tap.instruction",
            "u_tap.ir_shift",
            "u_tap.dr_shift",
            "u_tap.tdo",
            "u_tap.mbist_request",
            "u_tap.u_running_sync.stage1",
            "u_tap.u_running_sync.q",
            "u_tap.u_done_sync.stage1",
            "u_tap.u_done_sync.q",
            "u_tap.g_fail_sync.u_fail_sync.stage1",
            "u_tap.g_fail_sync.u_fail_sync.q",
            "u_tap.status_last",
            "u_tap.status_held",
            "u_tap_reset_sync.stage1",
            "u_tap_reset_sync.stage2",
        ),
    },
}


class ChainError(Exception):
    pass


# --------------------------------------------------------- storage cells
def storage_cells(liberty):
    """Flop and latch cell types of a Liberty file."""
    with open(liberty) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    flops, latches = set(), set()
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        if "clock_gating_integrated_cell" in body:
            continue
        if re.search(r"\bff(_bank)?\s*\(", body):
            flops.add(name)
        elif re.search(r"\blatch(_bank)?\s*\(", body):
            latches.add(name)
    return flops, latches


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body.get("cells", {})
        self.ports = body.get("ports", {})
        self.loads = {}
        self.drivers = {}
        self.port_bits = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = cell_name
                if directions.get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "output":
                    self.port_bits.setdefault(bit, []).append((port, index))

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return {pin: bits for pin, bits in cell["connections"].items()
                if directions.get(pin) == "output"}


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}
        self.on_chain = {}

    # ------------------------------------------------------------ next stop
    def stops(self, module, bit, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        pending = [(bit, inverted)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for port, index in module.port_bits.get(net, []):
                if port == SCAN_OUT:
                    found.append(("out", index, polarity))
            for cell_name, pin, index in module.loads.get(net, []):
                cell_type = module.cells[cell_name]["type"]
                if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                    flip = polarity ^ bool(INVERTER.match(cell_type))
                    for bits in module.outputs(cell_name).values():
                        pending.append((bits[0], flip))
                elif pin == "SCD":
                    found.append(("flop", cell_name, polarity))
                elif cell_type in self.modules and pin == SCAN_IN:
                    found.append(("block", (cell_name, index), polarity))
        return found

    # -------------------------------------------------------------- a chain
    def trace(self, module_name, start):
        """Follow the chain that starts at scan_in[start] of a module."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        bit = module.ports[SCAN_IN]["bits"][start]
        inverted = False
        length = 0
        visited = set()
        where = f"{module_name} scan_in[{start}]"
        while True:
            stops = self.stops(module, bit, inverted)
            if not stops:
                raise ChainError(f"{module_name}: the chain from scan_in[{start}] ends after "
                                 f"{length} flops at {where}, short of any scan_out")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise ChainError(f"{module_name}: the chain from scan_in[{start}] forks after "
                                 f"{where} into {names}")
            kind, name, inverted = stops[0]
            if kind == "out":
                result = (length, name, inverted)
                self.memo[key] = result
                return result
            if kind == "flop":
                if name in visited:
                    raise ChainError(f"{module_name}: the chain from scan_in[{start}] loops at {name}")
                visited.add(name)
                self.on_chain.setdefault(module_name, set()).add(name)
                length += 1
                where = name
                outputs = module.outputs(name)
                flop_stops = []
                for pin, bits in outputs.items():
                    flip = inverted ^ (pin.endswith("_N") or pin == "QN")
                    flop_stops.append((bits[0], flip))
                if len(flop_stops) != 1:
                    # Both outputs: continue from the one that reaches a stop.
                    reached = [(b, f) for b, f in flop_stops if self.stops(module, b, f)]
                    if len(reached) != 1:
                        raise ChainError(f"{module_name}: flop {name} continues the chain from "
                                         f"{len(reached)} outputs")
                    flop_stops = reached
                bit, inverted = flop_stops[0]
                continue
            instance, index = name
            block_type = module.cells[instance]["type"]
            inner, out_index, inner_inverted = self.trace(block_type, index)
            length += inner
            inverted ^= inner_inverted
            where = f"{instance}/scan_out[{out_index}]"
            bit = module.cells[instance]["connections"][SCAN_OUT][out_index]


# ------------------------------------------------------------ flop count
def reached(modules, top):
    order, pending = [], [top]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        blocks = {cell["type"] for cell in modules[name].cells.values() if cell["type"] in modules}
        pending.extend(sorted(blocks - set(order), reverse=True))
    return order


def untied_inputs(module, cell, inputs):
    """Input pins of a cell that are not held by a tie cell or a constant."""
    untied = []
    for pin in inputs:
        bits = cell["connections"].get(pin, [])
        tied = bool(bits)
        for bit in bits:
            if bit in ("0", "1"):
                continue
            driver = module.drivers.get(bit)
            if driver is None or not TIE.match(module.cells[driver]["type"]):
                tied = False
        if not tied:
            untied.append(pin)
    return untied


def count_flops(modules, top, tracer, flops, latches, cell_inputs):
    rows, groups, failures = [], {}, []
    for name in reached(modules, top):
        module = modules[name]
        on_chain = tracer.on_chain.get(name, set())
        registers = BY_DESIGN.get(name, {}).get("registers", ())
        row = {"module": name, "flops": 0, "chain": 0, "spare": 0, "design": 0, "failing": 0}
        for cell_name, cell in sorted(module.cells.items()):
            cell_type = cell["type"]
            if cell_type not in flops and cell_type not in latches:
                continue
            row["flops"] += 1
            if cell_name in on_chain:
                row["chain"] += 1
                continue
            # The tracer does not pass latches, and chains that stay within one
            # clock need no lockup latch, so every latch fails.
            if cell_type in latches:
                row["failing"] += 1
                failures.append(f"{name}: latch {cell_name} ({cell_type}) is on no chain")
                continue
            if cell_name.startswith(SPARE):
                untied = untied_inputs(module, cell, cell_inputs[cell_type])
                if untied:
                    row["failing"] += 1
                    failures.append(f"{name}: spare flop {cell_name} is on no chain but has "
                                    f"{', '.join(untied)} not tied off")
                else:
                    row["spare"] += 1
                continue
            register = register_name(cell_name)
            if register in registers:
                row["design"] += 1
                group = groups.setdefault(name, {}).setdefault(register, [0, set()])
                group[0] += 1
                group[1].add(cell_type)
                continue
            row["failing"] += 1
            failures.append(f"{name}: flop {cell_name} ({cell_type}) is on no chain")
        rows.append(row)
    return rows, groups, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist written by write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the design must have")
    parser.add_argument("--liberty", required=True, help="cell library that tells the flops")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        flops, latches = storage_cells(args.liberty)
    except OSError as error:
        print(f"scan chains: cannot run: {error}")
        return 1
    if not flops:
        print(f"scan chains: cannot run: {args.liberty} defines no flop")
        return 1

    with open(args.json) as handle:
        design = json.load(handle)
    cell_inputs = {name: [port for port, info in body.get("ports", {}).items()
                          if info["direction"] == "input"]
                   for name, body in design["modules"].items()
                   if body.get("attributes", {}).get("blackbox")}
    modules = {name: Module(name, body) for name, body in design["modules"].items()
               if not body.get("attributes", {}).get("blackbox")}
    if args.top not in modules:
        print(f"scan chains: FAIL (module {args.top} is not in the netlist)")
        return 1
    top = modules[args.top]
    for port in (SCAN_IN, SCAN_OUT):
        if port not in top.ports:
            print(f"scan chains: FAIL ({args.top} has no port {port})")
            return 1
    count = len(top.ports[SCAN_IN]["bits"])
    if count != args.chains or len(top.ports[SCAN_OUT]["bits"]) != args.chains:
        print(f"scan chains: FAIL ({args.top} has {count} scan inputs, {args.chains} expected)")
        return 1

    tracer = Tracer(modules)
    lengths, inversions, failures = [], [], []
    print(f"{'chain':>5}  {'flops':>6}  {'ends at':>12}  inverted")
    for chain in range(count):
        try:
            length, end, inverted = tracer.trace(args.top, chain)
        except ChainError as error:
            failures.append(str(error))
            lengths.append(0)
            inversions.append(0)
            print(f"{chain:>5}  {'-':>6}  {'broken':>12}")
            continue
        print(f"{chain:>5}  {length:>6}  {'scan_out[' + str(end) + ']':>12}  {'yes' if inverted else 'no'}")
        if end != chain:
            failures.append(f"the chain from scan_in[{chain}] ends at scan_out[{end}]")
        if length == 0:
            failures.append(f"the chain from scan_in[{chain}] holds no flop")
        lengths.append(length)
        inversions.append(int(inverted))

    with open(args.include, "w") as include:
        include.write(f"// Written by checks/scan_chains.py from {args.json}\n")
        include.write(f"localparam int CHAINS = {count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inversions)))

    rows, groups, flop_failures = count_flops(modules, args.top, tracer, flops, latches, cell_inputs)
    print()
    print(f"{'module':<12}  {'flops':>6}  {'on chain':>8}  {'spare':>5}  {'by design':>9}  {'failing':>7}")
    for row in rows:
        print(f"{row['module']:<12}  {row['flops']:>6}  {row['chain']:>8}  {row['spare']:>5}  "
              f"{row['design']:>9}  {row['failing']:>7}")
    for name, registers in groups.items():
        total = sum(members for members, _ in registers.values())
        print(f"\n{name}: {total} flops off the chains by design, {BY_DESIGN[name]['reason']}")
        for register, (members, types) in registers.items():
            print(f"  {register:<40}  {members:>3}  {' '.join(sorted(types))}")

    broken = len(failures)
    failures += flop_failures
    spares = sum(row["spare"] for row in rows)
    by_design = sum(row["design"] for row in rows)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan chains: FAIL ({broken} chain faults in {count} chains, "
              f"{len(flop_failures)} flops off the chains)")
        return 1
    print(f"scan chains: {count} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{spares} spare and {by_design} by design off the chains")
    return 0

if __name__ == "__main__":
    sys.exit(main())
