#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import read_netlist

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP = re.compile(r"sg13g2_dll\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Chains:
    def __init__(self, instances):
        self.cells = {name: (cell, pins) for cell, name, pins in instances}
        self.loads = defaultdict(list)
        for cell, name, pins in instances:
            for pin, net in pins.items():
                self.loads[net].append((name, pin))

    def successor(self, net, seen):
        """Next chain elements after net, through buffers and inverters, each
        with the number of inversions on the way."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", name, inversions))
                elif BUFFER.match(cell) and pin == "A" and name not in seen:
                    seen.add(name)
                    pending.append((pins["X"], inversions))
                elif INVERTER.match(cell) and pin == "A" and name not in seen:
                    seen.add(name)
                    pending.append((pins["Y"], inversions + 1))
        return found

    def trace(self, chain):
        """Flops of one chain in shift order, its lockup latches, the parity of
        the inversions along it, and an error or None."""
        net = f"scan_in[{chain}]"
        flops = []
        lockups = 0
        inversions = 0
        seen = set()
        while True:
            found = self.successor(net, seen)
            if len(found) != 1:
                where = flops[-1] if flops else net
                return flops, lockups, inversions, f"{len(found)} successors after {where}: {found[:4]}"
            kind, name, step = found[0]
            inversions += step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return flops, lockups, inversions, f"ends at {name}"
                return flops, lockups, inversions % 2, None
            if name in seen:
                return flops, lockups, inversions, f"loops back to {name}"
            seen.add(name)
            cell, pins = self.cells[name]
            if kind == "lockup":
                lockups += 1
            else:
                flops.append(name)
            net = pins["Q"]


def reported_lengths(path):
    pattern = re.compile(r"^scan: (\d+) flops in (\d+) chains of ([\d, ]+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                return [int(n) for n in match.group(3).split(",")]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="flow log with the stitching summary")
    parser.add_argument("--plusargs", help="write the lengths here as simulator plusargs")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    chains = Chains(instances)
    errors = []
    lengths = []
    polarity = []
    members = set()
    for chain in range(args.chains):
        flops, lockups, inverted, error = chains.trace(chain)
        if error:
            errors.append(f"chain {chain}: {error}")
            lengths.append(None)
            polarity.append(0)
            continue
        members.update(flops)
        lengths.append(len(flops))
        polarity.append(inverted)
        print(f"chain {chain}: {len(flops)} flops, {lockups} lockup latches, "
              f"{'inverted' if inverted else 'not inverted'}, {flops[0]} to {flops[-1]}")

    # Every scan flop belongs to a chain
    # spare flops stay out of the chains, with their test enables tied low
    scan_flops = {name for cell, name, _ in instances if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
    outside = sorted(scan_flops - members)
    if outside and None not in lengths:
        errors.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")

    # The netlist must match what the flow reported when it stitched, and the
    # simulation shifts by the flow's lengths, so a link lost in the netlist
    # shows up there too
    shift_lengths = lengths
    if args.report:
        expected = reported_lengths(args.report)
        if expected is None or len(expected) != args.chains:
            errors.append(f"no summary of {args.chains} chains in {args.report}")
        else:
            shift_lengths = expected
            if expected != lengths:
                errors.append(f"traced lengths {lengths} differ from the flow's {expected}")
            else:
                print(f"lengths agree with the flow's summary: {', '.join(map(str, expected))}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, length in enumerate(shift_lengths):
                if length is not None:
                    handle.write(f"+scan_length_{chain}={length}\n")
                    handle.write(f"+scan_inverted_{chain}={polarity[chain]}\n")

    for error in errors:
        print(f"scan chains: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
