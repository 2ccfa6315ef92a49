#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into wires, for
the equivalence job, whose reference lacks the scan outputs."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text, listed = re.subn(rf"(module \w+ \([^;]*?)\s*\b{re.escape(port)},?", r"\1", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                                 rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if not (listed and declared):
            sys.exit(f"drop_ports: no output port {port} in {source}")
    text = re.sub(r",(\s*)\);", r"\1);", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
