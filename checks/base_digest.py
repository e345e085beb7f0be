#!/usr/bin/env python3
# ============================================================================
# base_digest.py   placement digest of a level's components
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

PLACE_STATUS = ("PLACED", "FIXED", "COVER")


class CannotRun(Exception):
    pass


# ============================================================================
# Canonical list
# ============================================================================

# One line a component: name and master as the DEF writes them, then x, y
# and orientation. The placement status is left out, since a metal-only
# change may fix the cells without moving them.
def canonical_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF file {path}")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not design or not start:
        raise CannotRun(f"{path} has no DESIGN line or no COMPONENTS section")
    end = text.find("\nEND COMPONENTS", start.end())
    if end < 0:
        raise CannotRun(f"the COMPONENTS section of {path} has no end")

    lines = []
    for statement in text[start.end():end].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CannotRun(f"unreadable component statement in {path}: {' '.join(tokens[:8])}")
        place = "UNPLACED"
        for index, token in enumerate(tokens):
            if token in PLACE_STATUS and tokens[index - 1] == "+":
                words = tokens[index + 1:index + 5]
                if len(words) < 4 or words[0] != "(" or words[3] != ")" or index + 5 >= len(tokens):
                    raise CannotRun(f"unreadable placement of {tokens[1]} in {path}")
                place = f"{words[1]} {words[2]} {tokens[index + 5]}"
        lines.append(f"{tokens[1]} {tokens[2]} {place}")

    declared = int(start.group(1))
    if len(lines) != declared:
        raise CannotRun(f"COMPONENTS of {path} declares {declared} components, {len(lines)} were read")
    if not lines:
        raise CannotRun(f"{path} holds no component")
    names = [line.split(" ", 1)[0] for line in lines]
    if len(set(names)) != len(names):
        raise CannotRun(f"{path} names a component twice")
    lines.sort()
    return design.group(1), lines


def sha256(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def save_list(folder, name, lines):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    with open(path + ".new", "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    os.replace(path + ".new", path)
    return path


def load_list(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().splitlines()


def level_pairs(words):
    pairs = []
    for word in words:
        level, _, path = word.partition("=")
        if not level or not path:
            raise CannotRun(f"'{word}' is not LEVEL=DEF")
        pairs.append((level, path))
    return pairs


# ============================================================================
# Digest file
# ============================================================================

def read_digest(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no digest file {path}")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                raise CannotRun(f"{path} line {number} is not 'level count sha256': {line[:80]}")
            if words[0] in entries:
                raise CannotRun(f"{path} gives level {words[0]} twice")
            entries[words[0]] = (int(words[1]), words[2])
    if not entries:
        raise CannotRun(f"{path} gives no level")
    return entries


def write_digest(path, sources, rows):
    header = ("# written by checks/base_digest.py from " + " and ".join(sources)
              + "; generated, do not edit: make eco2-base-digest writes it again\n")
    with open(path + ".new", "w") as handle:
        handle.write(header)
        for level, count, digest in rows:
            handle.write(f"{level} {count} {digest}\n")
    os.replace(path + ".new", path)


# ============================================================================
# First difference
# ============================================================================

def placement(words):
    return "( {} {} ) {}".format(*words) if len(words) == 3 else " ".join(words)


def first_difference(base, lines):
    old = {line.split(" ", 1)[0]: line for line in base}
    new = {line.split(" ", 1)[0]: line for line in lines}
    for name in sorted(set(old) | set(new)):
        before, after = old.get(name), new.get(name)
        if before == after:
            continue
        if before is None:
            return f"{name} ({after.split()[1]}) is new"
        if after is None:
            return f"{name} ({before.split()[1]}) is gone"
        _, master, *place = before.split()
        _, new_master, *new_place = after.split()
        if master != new_master:
            return f"{name} was a {master}, is a {new_master}"
        return f"{name} ({master}) was at {placement(place)}, is at {placement(new_place)}"
    return None


# ============================================================================
# Main
# ============================================================================

def write(args):
    rows = []
    for level, path in level_pairs(args.levels):
        design, lines = canonical_list(path)
        if design != level:
            raise CannotRun(f"the design of {path} is {design}, not {level}")
        save_list(args.lists, f"{level}.base.txt", lines)
        rows.append((level, len(lines), sha256(lines)))
        print(f"{level} {len(lines)} {rows[-1][2]}")
    write_digest(args.digest, [path for _, path in level_pairs(args.levels)], rows)
    print(f"base digest: written to {args.digest}")
    return 0


def check(args):
    entries = read_digest(args.digest)
    base_defs = dict(level_pairs(args.base_def or []))
    faults = 0
    for level, path in level_pairs(args.levels):
        if level not in entries:
            raise CannotRun(f"{args.digest} gives no digest of {level}")
        count, digest = entries[level]
        design, lines = canonical_list(path)
        if design != level:
            raise CannotRun(f"the design of {path} is {design}, not {level}")
        save_list(args.lists, f"{level}.txt", lines)
        found = sha256(lines)
        if found == digest and len(lines) == count:
            save_list(args.lists, f"{level}.base.txt", lines)
            print(f"{level}: {len(lines)} instances, digest {found[:16]} as in {args.digest}")
            continue

        faults += 1
        print(f"FAIL {level}: {len(lines)} instances, digest {found[:16]}; "
              f"{args.digest} holds {count} instances, digest {digest[:16]}")

        # The list of release 1.2 is taken from the folder when it still
        # matches the digest, else rebuilt from the release's own DEF.
        base_path = os.path.join(args.lists, f"{level}.base.txt")
        base = load_list(base_path)
        if base is None or sha256(base) != digest:
            base = None
            if level in base_defs and os.path.isfile(base_defs[level]):
                _, candidate = canonical_list(base_defs[level])
                if sha256(candidate) == digest:
                    base = candidate
                    save_list(args.lists, f"{level}.base.txt", base)
        if base is None:
            print(f"FAIL {level}: no list that matches the digest is at hand to name the first difference")
            continue
        print(f"FAIL {level}: first difference: {first_difference(base, lines)}")

    if faults:
        which = "1 level differs" if faults == 1 else f"{faults} levels differ"
        print(f"base digest: FAIL ({which} from {args.digest})")
        return 1
    print(f"base digest: PASS ({', '.join(level for level, _ in level_pairs(args.levels))} as in {args.digest})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--digest", required=True)
    writer.add_argument("--lists", required=True)
    writer.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    checker = commands.add_parser("check")
    checker.add_argument("--digest", required=True)
    checker.add_argument("--lists", required=True)
    checker.add_argument("--base-def", action="append", metavar="LEVEL=DEF")
    checker.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except CannotRun as reason:
        print(f"FAIL cannot run: {reason}")
        print("base digest: FAIL (cannot run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
