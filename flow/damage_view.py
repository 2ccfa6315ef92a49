#!/usr/bin/env python3
"""Writes a damaged copy of a view for the negative tests of the view checks, and prints the pin it damaged."""

import re
import sys


def liberty(text):
    """The first input pin with a setup arc loses that arc."""
    pin = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
    lines = text.split("\n")
    name = None
    for number, line in enumerate(lines):
        found = pin.match(line)
        if found:
            name = found.group(1)
            direction = lines[number + 1].strip()
            continue
        if name and direction == "direction : input;" and line.strip() == "timing() {" \
                and "setup_rising" in " ".join(lines[number:number + 3]):
            depth = 0
            for end in range(number, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    return "\n".join(lines[:number] + lines[end + 1:]), name
    sys.exit("damage_view: no input pin with a setup arc")


def lef(text):
    """The first signal pin's first shape moves 20 um north."""
    lines = text.split("\n")
    name = None
    signal = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, signal = words[1], False
        elif words == ["USE", "SIGNAL", ";"]:
            signal = True
        elif signal and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[number] = f"        RECT  {x0:g} {y0 + 20:g} {x1:g} {y1 + 20:g} ;"
            return "\n".join(lines), name
    sys.exit("damage_view: no signal pin")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("liberty", "lef"):
        sys.exit("usage: damage_view.py liberty|lef VIEW COPY")
    damaged, name = {"liberty": liberty, "lef": lef}[sys.argv[1]](open(sys.argv[2]).read())
    with open(sys.argv[3], "w") as out:
        out.write(damaged)
    print(name)


if __name__ == "__main__":
    main()
