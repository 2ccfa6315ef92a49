#!/usr/bin/env python3
"""Busy power and energy per interferogram at the low and the full core rate."""

import argparse
import sys

GROUPS = ("clock", "sequential", "combinational", "macro", "pad", "total")
PARTS = ("internal", "switching", "leakage", "total")


def read_values(path):
    """Lines of a name and a number."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: not a name and a value: {line.strip()}")
            values[fields[0]] = float(fields[1])
    return values


def read_figures(path, names):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in names:
                figures[fields[1]] = int(fields[2])
    missing = [name for name in names if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder with RATE.power and RATE.window of each rate")
    args = parser.parse_args()

    power = {}
    window = {}
    try:
        for rate in ("full", "low"):
            power[rate] = read_values(f"{args.work}/{rate}.power")
            window[rate] = read_figures(f"{args.work}/{rate}.window", ("busy_ns", "busy_interferograms"))
            if min(window[rate].values()) <= 0:
                raise ValueError(f"{rate}.window gives an empty window")
            for group in GROUPS:
                for part in PARTS:
                    if f"{group}_{part}_mw" not in power[rate]:
                        raise ValueError(f"{rate}.power has no {group}_{part}_mw")
    except (OSError, ValueError) as error:
        print(f"rate power: {error}")
        print("RATE-POWER FAIL")
        return 1

    rows = [(group, f"{group}_total_mw") for group in GROUPS[:-1]]
    rows += [(part, f"total_{part}_mw") for part in PARTS]
    print(f"rate power: {'mW':14s} {'full':>10s} {'low':>10s} {'low/full':>9s}")
    for label, key in rows:
        full = power["full"][key]
        low = power["low"][key]
        ratio = f"{low / full:9.3f}" if full > 0 else f"{'-':>9s}"
        print(f"rate power: {label:14s} {full:10.4f} {low:10.4f} {ratio}")

    energy = {}
    for rate in ("full", "low"):
        busy_ns = window[rate]["busy_ns"]
        per_interferogram_ns = busy_ns / window[rate]["busy_interferograms"]
        energy[rate] = power[rate]["total_total_mw"] * per_interferogram_ns / 1000.0
        print(f"rate power: {rate} rate, window {busy_ns} ns, {per_interferogram_ns:.1f} ns and "
              f"{energy[rate]:.1f} nJ per interferogram")
        print(f"FIGURE {rate}_busy_power_mw {power[rate]['total_total_mw']:.4f}")
        print(f"FIGURE {rate}_energy_per_interferogram_nj {energy[rate]:.2f}")

    if power["full"]["total_total_mw"] <= 0.0:
        print("rate power: no power at the full rate")
        print("RATE-POWER FAIL")
        return 1
    ratio = power["low"]["total_total_mw"] / power["full"]["total_total_mw"]
    print(f"FIGURE low_to_full_power_ratio {ratio:.4f}")
    print(f"FIGURE low_to_full_energy_ratio {energy['low'] / energy['full']:.4f}")
    print(f"RATE-POWER PASS: low rate at {100.0 * ratio:.1f}% of the full rate's busy power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
