#!/usr/bin/env python3
"""Swaps the places of two pins in a DEF."""

import argparse
import re
import sys

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    text = open(args.def_file).read()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit("swap_pins: no PINS section")
    blocks = pins.group(1).split(";")
    found = {}
    for index, block in enumerate(blocks):
        name = re.search(r"- (\S+) \+ NET", block)
        if name and name.group(1) in (args.first, args.second):
            place = PLACE.search(block)
            if not place:
                sys.exit(f"swap_pins: {name.group(1)} is not placed")
            found[name.group(1)] = (index, place)
    for name in (args.first, args.second):
        if name not in found:
            sys.exit(f"swap_pins: no pin {name}")

    (first, first_place), (second, second_place) = found[args.first], found[args.second]
    blocks[first] = PLACE.sub(second_place.group(0), blocks[first])
    blocks[second] = PLACE.sub(first_place.group(0), blocks[second])
    with open(args.def_file, "w") as handle:
        handle.write(text[:pins.start(1)] + ";".join(blocks) + text[pins.end(1):])
    print(f"swap_pins: {args.first} and {args.second} swapped in {args.def_file}")


if __name__ == "__main__":
    main()
