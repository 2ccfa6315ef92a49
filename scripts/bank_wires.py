#!/usr/bin/env python3
"""Routed wire length of the nets on the pins of chosen macros, or of cells
whose names start with chosen prefixes, from a routed DEF."""

import argparse
import re
import sys


def net_lengths(path, macros):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"bank wires: no NETS section in {path}")
    found = {macro: [0, 0.0, 0] for macro in macros}
    for block in nets.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        members = {inst.replace("\\", "") for inst, _ in pins}
        touched = [macro for macro in macros
                   if macro in members or (macro.endswith(".") and any(name.startswith(macro) for name in members))]
        if not touched:
            continue
        length = 0.0
        routed = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            last = None
            for x, y in points:
                if last is None:
                    current = (int(x), int(y))
                else:
                    current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    length += abs(current[0] - last[0]) + abs(current[1] - last[1])
                last = current
            routed += 1
        if not routed and len(pins) > 1:
            sys.exit(f"bank wires: net {head.group(1)} on {touched[0]} is not routed in {path}")
        for macro in touched:
            found[macro][0] += 1
            found[macro][1] += length / units
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", action="append", required=True,
                        help="macro instance name, or a name prefix ending in a dot")
    args = parser.parse_args()
    found = net_lengths(args.def_path, args.macro)
    total = 0.0
    for macro in args.macro:
        count, length, _ = found[macro]
        if count == 0:
            sys.exit(f"bank wires: no net on {macro} in {args.def_path}")
        total += length
        print(f"bank wires: {macro}: {count} nets, {length:.0f} um routed, {length / count:.0f} um a net")
    print(f"bank wires: all {len(args.macro)} macros: {total:.0f} um routed")


if __name__ == "__main__":
    main()
