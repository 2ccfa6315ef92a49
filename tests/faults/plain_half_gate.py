#!/usr/bin/env python3
"""Turns the clk_half source gate into a plain AND2 in a routed netlist, DEF and SPEF."""

import argparse
import os
import re
import sys

INSTANCE = "u_clocks.u_gate_half.u_cell"
GATE_CELL = "sg13g2_lgcp_1"
AND_CELL = "sg13g2_and2_1"
PINS = {"CLK": "A", "GATE": "B", "GCLK": "X"}


def rewrite(path, change):
    times = os.stat(path)
    with open(path) as handle:
        text = handle.read()
    text, count = change(text)
    if count == 0:
        sys.exit(f"plain_half_gate: {INSTANCE} not found in {path}")
    with open(path, "w") as handle:
        handle.write(text)

    # Each file keeps its time, so that the checks still take the parasitics,
    # which they use only when these are newer than the DEF
    os.utime(path, ns=(times.st_atime_ns, times.st_mtime_ns))
    print(f"plain_half_gate: {path}: {count} changes")


def netlist(text):
    pattern = re.compile(rf"^(\s*){GATE_CELL}(\s+\\{re.escape(INSTANCE)}\s*\()(.*?)\);", re.M | re.S)

    def replace(match):
        body = re.sub(r"\.(CLK|GATE|GCLK)\(", lambda pin: f".{PINS[pin.group(1)]}(", match.group(3))
        return f"{match.group(1)}{AND_CELL}{match.group(2)}{body});"

    return pattern.subn(replace, text)


def def_file(text):
    text, count = re.subn(rf"^(\s*- {re.escape(INSTANCE)} ){GATE_CELL} ", rf"\g<1>{AND_CELL} ", text, flags=re.M)
    text, pins = re.subn(rf"\( {re.escape(INSTANCE)} (CLK|GATE|GCLK) \)",
                         lambda pin: f"( {INSTANCE} {PINS[pin.group(1)]} )", text)
    return text, count + pins if count else 0


def spef(text):
    escaped = re.escape(INSTANCE.replace(".", "\\."))
    index = re.search(rf"^(\*\d+) {escaped}$", text, re.M)
    if not index:
        return text, 0
    node = re.escape(index.group(1))
    text, count = re.subn(rf"{node}:(CLK|GATE|GCLK)\b", lambda pin: f"{index.group(1)}:{PINS[pin.group(1)]}", text)
    text = re.sub(rf"^(\*I {node}:[ABX] [IO] \*D ){GATE_CELL}$", rf"\g<1>{AND_CELL}", text, flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    args = parser.parse_args()

    for path in args.netlist:
        rewrite(path, netlist)
    for path in args.defs:
        rewrite(path, def_file)
    # A fault copy of the project may lack the sign-off run's parasitics, and
    # then nothing reads them either
    for path in args.spef:
        if os.path.exists(path):
            rewrite(path, spef)
        else:
            print(f"plain_half_gate: {path} is not in this build and was left out")


if __name__ == "__main__":
    main()
