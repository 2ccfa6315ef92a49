#!/usr/bin/env python3
"""Ties one pin of the matching instances of gate-level netlists to a constant."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def tie(text, pattern, pin, value):
    tied = []

    def replace(match):
        cell, name, body = match.groups()
        if not fnmatch.fnmatchcase(name.lstrip("\\"), pattern):
            return match.group(0)
        connection = re.compile(rf"\.{pin}\s*\([^()]*\)")
        if len(connection.findall(body)) != 1:
            sys.exit(f"tie_pin: {name} ({cell}) has no single pin {pin}")
        tied.append(name.lstrip("\\"))
        start = match.start(3) - match.start(0)
        return match.group(0)[:start] + connection.sub(f".{pin}({value})", body) + ");"

    return INSTANCE.sub(replace, text), tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--instance", required=True, help="instance name, * and ? allowed")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, choices=["0", "1"])
    parser.add_argument("--count", type=int, required=True, help="instances that must match in each netlist")
    args = parser.parse_args()

    for path in args.netlists:
        with open(path) as handle:
            text, tied = tie(handle.read(), args.instance, args.pin, f"1'b{args.value}")
        if len(tied) != args.count:
            sys.exit(f"tie_pin: {path} has {len(tied)} instances matching {args.instance}, not {args.count}")
        with open(path, "w") as handle:
            handle.write(text)
        for name in tied:
            print(f"tie_pin: {path}: {name} {args.pin} tied to {args.value}")


if __name__ == "__main__":
    main()
