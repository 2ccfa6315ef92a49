#!/usr/bin/env python3
"""Port buffers of a routed block, found by the ports that they drive."""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x), int(y))

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        head = record.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return units, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, default=80.0, help="largest distance from pin to buffer, um")
    args = parser.parse_args()

    units, components, pins, nets = read_def(args.def_file)
    outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]
    if not outputs:
        print("port buffers: FAIL no output port found")
        return 1

    failures = []
    farthest = (0.0, "")
    for port in sorted(outputs):
        pin = pins[port]
        if pin["at"] is None:
            failures.append(f"{port} has no placed pin")
            continue
        members = [(inst, term) for inst, term in nets.get(pin["net"], []) if inst != "PIN"]
        if len(members) != 1:
            failures.append(f"{port} net {pin['net']} has {len(members)} cell pins, one buffer output expected")
            continue
        inst, term = members[0]
        master, x, y = components.get(inst, ("", 0, 0))
        if not re.match(r"sg13g2_buf_\d+$", master) or term != "X":
            failures.append(f"{port} is driven by {inst}/{term} ({master or 'no component'}), not by a buffer")
            continue
        distance = (abs(x - pin["at"][0]) + abs(y - pin["at"][1])) / units
        if distance > farthest[0]:
            farthest = (distance, port)
        if distance > args.reach:
            failures.append(f"{port} buffer {inst} lies {distance:.1f} um from its pin")

    for line in failures:
        print(f"port buffers: FAIL {line}")
    print(f"port buffers: {len(outputs)} output ports, {len(outputs) - len(failures)} driven by a buffer "
          f"within {args.reach:.0f} um, farthest {farthest[0]:.1f} um ({farthest[1]})")
    if failures:
        return 1
    print("port buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
