#!/usr/bin/env python3
"""Turn the net records of a flat netlist's SAIF into records of its cells' pins.

Our simulator leaves cell models out of its SAIF and writes only the nets of
the netlist's module, while read_saif annotates the pins of instances. Every
pin therefore gets the record of the net that it connects to.
"""

import argparse
import re
import sys

from netlist import read_netlist

ATOM = re.compile(r'\(|\)|"(?:\\.|[^"])*"|(?:\\.|[^\s()"])+')
STATES = ("T0", "T1", "TX", "TC")


def parse(path):
    """SAIF as nested lists."""
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for match in ATOM.finditer(text):
        atom = match.group(0)
        if atom == "(":
            stack.append([])
        elif atom == ")":
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(atom)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][0] != "SAIFILE":
        raise ValueError(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)


def find_scope(saif, scope):
    node = saif
    for name in scope.split("/"):
        children = [item for item in node[1:] if isinstance(item, list) and item[0] == "INSTANCE"
                    and unescape(item[1]) == name]
        if len(children) != 1:
            raise ValueError(f"scope {scope}: no single instance {name}")
        node = children[0]
    return node


def net_records(scope):
    records = {}
    for item in scope[2:]:
        if isinstance(item, list) and item[0] in ("NET", "PORT"):
            for record in item[1:]:
                states = {entry[0]: int(entry[1]) for entry in record[1:] if isinstance(entry, list)}
                if not all(state in states for state in STATES):
                    raise ValueError(f"net {record[0]}: missing one of {STATES}")
                records[unescape(record[0])] = states
    return records


def header_value(saif, key):
    for item in saif[1:]:
        if isinstance(item, list) and item[0] == key:
            return item[1:]
    raise ValueError(f"no {key} in the SAIF header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, with /")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-prefix", default="sg13g2_", help="names of the standard cells")
    parser.add_argument("--unknown-limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    saif = parse(args.saif)
    duration = int(header_value(saif, "DURATION")[0])
    timescale = " ".join(header_value(saif, "TIMESCALE"))
    records = net_records(find_scope(saif, args.scope))
    if not records or duration <= 0:
        print(f"saif pins: no activity in scope {args.scope} of {args.saif}")
        return 1

    def record_text(name, states):
        return f"({escape(name)} " + " ".join(f"({state} {states[state]})" for state in STATES) + ")"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    path = args.scope.split("/")
    lines += [f"(INSTANCE {escape(name)}" for name in path]
    lines.append("(NET")
    lines += [record_text(name, states) for name, states in records.items()]
    lines.append(")")

    # A bus pin on a concatenation gets one record a bit, its first element
    # being the highest bit. Pins on constants have no record.
    pins = 0
    missing = 0
    constants = 0
    cell_time = 0
    cell_unknown = 0
    for cell, name, connections in read_netlist(args.netlist):
        standard = cell.startswith(args.cell_prefix)
        entries = []
        for pin, net in connections.items():
            if net.startswith("{") and net.endswith("}"):
                elements = net[1:-1].split(",")
                bits = [(f"{pin}[{len(elements) - 1 - index}]", element) for index, element in enumerate(elements)]
            else:
                bits = [(pin, net)]
            for bit_pin, bit_net in bits:
                if not bit_net or "'" in bit_net:
                    constants += 1
                elif bit_net not in records:
                    missing += 1
                else:
                    entries.append(record_text(bit_pin, records[bit_net]))
                    if standard:
                        cell_time += duration
                        cell_unknown += records[bit_net]["TX"]
        if entries:
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
            pins += len(entries)
    lines += [")"] * len(path)
    lines.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    unknown_pct = 100.0 * cell_unknown / max(cell_time, 1)
    print(f"saif pins: {pins} pins from {len(records)} nets over {duration} x {timescale}, "
          f"{constants} on constants, {missing} on nets without a record")
    print(f"saif pins: standard-cell pins unknown for {unknown_pct:.3f}% of the time")
    failed = False
    if missing:
        print("saif pins: some nets have no record, so the SAIF is not of this netlist")
        failed = True
    if unknown_pct > args.unknown_limit_pct:
        print(f"saif pins: unknown values above {args.unknown_limit_pct}% leave the power undecided")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
