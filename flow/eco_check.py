#!/usr/bin/env python3
"""Compare a metal-only change with its base layout, before sign-off.

Every component of the base must be in the changed layout with the same
cell, place, orientation and status, and no component may be added. Pins
keep their shapes and places. The check lists the nets whose connections
changed and counts the spare cells that the change uses and those that
stay free. It fails on any change to the base layers or pins, and when a
spare kind is used up in every module.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def sections(path):
    """The COMPONENTS, PINS and NETS sections of a DEF, as lists of statements."""
    found = {"COMPONENTS": [], "PINS": [], "NETS": []}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                found[current].append(statement.strip())
                statement = ""
    for name, statements in found.items():
        if not statements and name != "PINS":
            sys.exit(f"eco check: FAIL: {path} has no {name} section")
    return found


def components(statements, path):
    result = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"eco check: FAIL: unread component in {path}: {statement[:80]}")
        name, cell, rest = match.groups()
        place = PLACE.search(rest)
        result[name] = (cell, place.groups() if place else ("UNPLACED",))
    return result


def pins(statements):
    result = {}
    for statement in statements:
        name = statement.split()[1]
        # the net may be renamed by the change; shapes and places may not
        shape = re.sub(r"\+\s+NET\s+\S+", "", statement)
        result[name] = shape
    return result


def nets(statements):
    result = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        result[words[1]] = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the changed layout")
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    base_cells = components(base["COMPONENTS"], args.base)
    eco_cells = components(eco["COMPONENTS"], args.eco)
    faults = []
    for name, (cell, place) in base_cells.items():
        if name not in eco_cells:
            faults.append(f"{name} removed")
        elif eco_cells[name][0] != cell:
            faults.append(f"{name} changed from {cell} to {eco_cells[name][0]}")
        elif eco_cells[name][1] != place:
            faults.append(f"{name} moved from {' '.join(place)} to {' '.join(eco_cells[name][1])}")
    for name in eco_cells:
        if name not in base_cells:
            faults.append(f"{name} added")
    base_pins = pins(base["PINS"])
    eco_pins = pins(eco["PINS"])
    if set(base_pins) != set(eco_pins):
        faults.append("the pin list changed")
    faults += [f"pin {name} changed" for name in base_pins if name in eco_pins and base_pins[name] != eco_pins[name]]

    # connections
    base_nets = nets(base["NETS"])
    eco_nets = nets(eco["NETS"])
    base_sets = {pins_: name for name, pins_ in base_nets.items()}
    changed = sorted(name for name, pins_ in eco_nets.items() if pins_ not in base_sets and len(pins_) > 0)
    print(f"eco check: {len(base_cells)} components and {len(base_pins)} pins compared")
    print(f"eco check: {len(changed)} nets with new connections: {' '.join(changed)}")

    # spare cells used and free, by kind
    used = {}
    total = {}
    driven = {}
    for name, pins_ in eco_nets.items():
        for inst, pin in pins_:
            driven.setdefault(inst, set()).add(pin)
    for name, (cell, _) in eco_cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("tielo", "tiehi"):
            continue
        kind = match.group(2)
        total[kind] = total.get(kind, 0) + 1
        output = {"Y", "X", "Q"} & driven.get(name, set())
        if output:
            used[kind] = used.get(kind, 0) + 1
    if not total:
        faults.append("no spare cell found")
    for kind in sorted(total):
        free = total[kind] - used.get(kind, 0)
        print(f"eco check: spare {kind}: {used.get(kind, 0)} used, {free} free")
        if free == 0:
            faults.append(f"spare {kind} used up")

    if faults:
        for fault in faults[:20]:
            print(f"eco check: FAIL {fault}")
        print(f"eco check: FAIL ({len(faults)} findings)")
        sys.exit(1)
    print("eco check: PASS, only metal and via layers changed")


if __name__ == "__main__":
    main()
