#!/usr/bin/env python3
"""Compares the port slacks of ifp through its timing model with the flat block's."""

import argparse
import fnmatch
import sys

# Port classes, first match wins
CLASSES = [
    ("frame stream", "frm_*"),
    ("spectrum stream", "spc_*"),
    ("AHB and interrupt", "ahb_*"),
    ("AHB and interrupt", "irq"),
    ("fabric reset", "rst_fab_n"),
    ("core reset", "rst_ref_n"),
    ("scan outputs", "scan_out*"),
    ("test and scan inputs", "scan_*"),
    ("test and scan inputs", "test_mode"),
    ("clocks", "clk_*"),
]

# Ports whose figures are printed but not held to the tolerance
NOT_COMPARED = {
    "rst_ref_n": "its bound is a set_max_delay without clock latency, and the model's "
                 "arcs count from the clock pin, so the top adds the tree's latency to its slack",
}


def read(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            sys.exit(f"compare_slack: {path}:{number}: unparsed line: {line.strip()}")
        slacks = []
        for field in fields[2:]:
            try:
                slacks.append(None if field == "none" else float(field))
            except ValueError:
                sys.exit(f"compare_slack: {path}:{number}: unparsed slack: {field}")
        ports[fields[0]] = (fields[1], slacks[0], slacks[1])
    if not ports:
        sys.exit(f"compare_slack: {path}: no ports")
    return ports


def port_class(name):
    for label, pattern in CLASSES:
        if fnmatch.fnmatchcase(name, pattern):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", required=True, help="mode and corner, for the report")
    parser.add_argument("--summary", help="appends one line a port class to this file")
    args = parser.parse_args()

    flat = read(args.flat)
    model = read(args.model)
    faults = []
    if set(flat) != set(model):
        faults.append("ports differ: " + " ".join(sorted(set(flat) ^ set(model))))

    worst = {}
    for name in sorted(set(flat) & set(model)):
        label = port_class(name)
        direction, flat_setup, flat_hold = flat[name]
        _, model_setup, model_hold = model[name]
        for check, flat_slack, model_slack in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if flat_slack is None and model_slack is None:
                continue
            if name in NOT_COMPARED:
                print(f"{args.label}: {name} {check} not compared ({NOT_COMPARED[name]}): "
                      f"flat {flat_slack} ns, model {model_slack} ns")
                continue
            if flat_slack is None or model_slack is None:
                faults.append(f"{name} {check}: timed on one side only (flat {flat_slack}, model {model_slack})")
                continue
            difference = (model_slack - flat_slack) * 1000.0
            entry = worst.setdefault((label, check), [0, 0.0, 0.0, ""])
            entry[0] += 1
            if abs(difference) >= abs(entry[1]):
                entry[1], entry[3] = difference, name
            entry[2] = max(entry[2], abs(difference))
            if abs(difference) > args.tolerance_ps:
                faults.append(f"{name} {check}: flat {flat_slack:.4f} ns, model {model_slack:.4f} ns, "
                              f"{difference:+.1f} ps")

    if not worst:
        faults.append("no port was timed on both sides")
    lines = []
    for (label, check), (count, difference, _, name) in sorted(worst.items()):
        lines.append(f"{args.label}\t{label}\t{check}\t{count}\t{difference:+.1f}\t{name}")
        print(f"{args.label}: {label} {check}: {count} ports, worst difference {difference:+.1f} ps at {name}")
    if args.summary:
        with open(args.summary, "a") as out:
            out.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"{args.label}: FAIL {fault}")
    if faults:
        print(f"liberty check: {args.label} FAIL, {len(faults)} faults, tolerance {args.tolerance_ps:g} ps")
        return 1
    print(f"liberty check: {args.label} PASS, tolerance {args.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
