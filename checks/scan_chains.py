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
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body.get("cells", {})
        self.ports = body.get("ports", {})
        self.loads = {}
        self.port_bits = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist written by write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the design must have")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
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

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan chains: FAIL ({len(failures)} of {count} chains)")
        return 1
    print(f"scan chains: {count} chains, {sum(lengths)} flops, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
