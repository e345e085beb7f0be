#!/usr/bin/env python3
# ============================================================================
# spare_mapping_bad.py   a routed DEF wired by a mapping, and broken copies
# ============================================================================

import os
import re
import sys

TIE_NET = re.compile(r"spare_g(\d{2})_tie\d+$")

if len(sys.argv) != 4:
    sys.exit("usage: spare_mapping_bad.py DEF MAPPING FOLDER")
source, mapping_path, folder = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(mapping_path) as handle:
    mapping_lines = handle.read().splitlines()

lines = []
for number, line in enumerate(mapping_lines):
    words = re.split(r"(?:^|\s)#", line, maxsplit=1)[0].split()
    if words:
        if len(words) != 3:
            sys.exit(f"{mapping_path} line {number + 1} is not 'INSTANCE PIN NET'")
        lines.append((number, *words))
if not lines:
    sys.exit(f"{mapping_path} holds no mapping line")
os.makedirs(folder, exist_ok=True)


def nets_start(copy):
    return copy.index("\nNETS ")


def connection(inst, pin):
    return re.compile(r" \( %s %s(?: \+ SYNTHESIZED)? \)" % (re.escape(inst), re.escape(pin)))


def net_of(copy, inst, pin):
    start = nets_start(copy)
    match = connection(inst, pin).search(copy, start)
    if match is None:
        return None
    header = copy.rfind("\n    - ", start, match.start())
    return copy[header + 7:].split(None, 1)[0]


def has_net(copy, net):
    return re.compile(r"^    - %s " % re.escape(net), re.M).search(copy, nets_start(copy)) is not None


def rewire(copy, inst, pin, net):
    start = nets_start(copy)
    copy = copy[:start] + connection(inst, pin).sub("", copy[start:])
    if net == "-":
        return copy
    match = re.compile(r"^    - %s " % re.escape(net), re.M).search(copy, nets_start(copy))
    if match:
        at = match.end() - 1
        return copy[:at] + f" ( {inst} {pin} )" + copy[at:]
    end = copy.index("\nEND NETS", start)
    count = re.search(r"^NETS (\d+) ;", copy, re.M)
    copy = copy[:end] + f"\n    - {net} ( {inst} {pin} ) + USE SIGNAL ;" + copy[end:]
    return copy[:count.start(1)] + str(int(count.group(1)) + 1) + copy[count.end(1):]


def apply(copy, entries):
    for _, inst, pin, net in entries:
        copy = rewire(copy, inst, pin, net)
    return copy


def write(name, content, note):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content)
    print(f"{path}: {note}")


# ------------------------------------------------------------- as mapped
write("mapped.def", apply(text, lines), f"{len(lines)} lines of {mapping_path} applied")

# ---------------------------------------- used spare pin left on its tie
kept = next((entry for entry in lines
             if entry[1].startswith("spare_") and TIE_NET.match(net_of(text, entry[1], entry[2]) or "")
             and net_of(text, entry[1], entry[2]) != entry[3]), None)
if kept is None:
    sys.exit(f"{mapping_path} moves no spare pin off its tie net")
write("wired.def", apply(text, [entry for entry in lines if entry is not kept]),
      f"{kept[1]} {kept[2]} left on {net_of(text, kept[1], kept[2])}, not moved to {kept[3]}")

# ----------------------------------------- unused spare on a logic net
group = re.match(r"spare_g(\d{2})_", kept[1]).group(1)
used = {entry[1] for entry in lines}
spare = f"spare_g{group}_nor0"
logic = next((entry[3] for entry in lines if has_net(text, entry[3]) and not TIE_NET.match(entry[3])), None)
if spare in used or logic is None or net_of(text, spare, "A") is None:
    sys.exit(f"{mapping_path} leaves no unused {spare} with its A on a tie net, or names no logic net")
write("unused.def", rewire(apply(text, lines), spare, "A", logic), f"unused {spare} A moved to net {logic}")

# ----------------------------------------------------- broken mappings
incomplete = [line for number, line in enumerate(mapping_lines) if number != kept[0]]
with open(os.path.join(folder, "incomplete.map"), "w") as handle:
    handle.write("\n".join(incomplete) + "\n")
print(f"{folder}/incomplete.map: without the line of {kept[1]} {kept[2]}")

with open(os.path.join(folder, "unparsed.map"), "w") as handle:
    handle.write("\n".join(mapping_lines + [f"{spare} A"]) + "\n")
print(f"{folder}/unparsed.map: a last line of two words")

output = next((entry for entry in lines if entry[1].startswith("spare_") and entry[2] in ("Y", "X", "Q")), None)
if output is None:
    sys.exit(f"{mapping_path} gives no spare output")
opened = [line if number != output[0] else f"{output[1]} {output[2]} -" for number, line in enumerate(mapping_lines)]
with open(os.path.join(folder, "open.map"), "w") as handle:
    handle.write("\n".join(opened) + "\n")
print(f"{folder}/open.map: {output[1]} {output[2]} to be left open")
