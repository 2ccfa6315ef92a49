#!/usr/bin/env python3
"""Puts a delay cell in place of one branch buffer of the clk_core tree in a DEF."""

import argparse
import os
import re
import sys

ROOT = ("u_clocks.u_tmux_core.u_cell", "Y")
OUTPUTS = ("X", "Y")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"slow_clock_branch: no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", components.group(1), re.M))

    # Tree connectivity from the clock nets
    net_of = {}
    loads = {}
    for block in section(text, "NETS").group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+|$)", block, re.S)
        if not head:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        loads[head.group(1)] = [member for member in members if member[1] not in OUTPUTS]
        for member in members:
            net_of[member] = head.group(1)
    if ROOT not in net_of:
        sys.exit(f"slow_clock_branch: {' '.join(ROOT)} drives no net")

    # Breadth-first from the root, to the first buffer that shares its input
    # with another tree cell
    def tree_cells(net):
        return [inst for inst, pin in loads.get(net, []) if pin == "A" and inst.startswith("clkbuf")]

    chosen = None
    level = [net_of[ROOT]]
    while level and chosen is None:
        following = []
        for net in level:
            cells = sorted(tree_cells(net))
            buffers = [inst for inst in cells if masters[inst].startswith("sg13g2_buf_")]
            if len(cells) > 1 and buffers:
                chosen = buffers[0]
                break
            following.extend(net_of[(inst, output)] for inst in cells for output in OUTPUTS
                             if (inst, output) in net_of)
        level = following
    if chosen is None:
        sys.exit("slow_clock_branch: no branch buffer in the clk_core tree")

    # The file keeps its time, so that the clock check still takes the
    # sign-off parasitics, which it uses only when they are newer than the DEF
    line = re.compile(rf"^(\s*- {re.escape(chosen)} ){re.escape(masters[chosen])} ", re.M)
    body, count = line.subn(rf"\g<1>{args.cell} ", components.group(1))
    if count != 1:
        sys.exit(f"slow_clock_branch: {chosen} found {count} times")
    times = os.stat(args.def_file)
    with open(args.def_file, "w") as handle:
        handle.write(text[:components.start(1)] + body + text[components.end(1):])
    os.utime(args.def_file, ns=(times.st_atime_ns, times.st_mtime_ns))
    print(f"slow_clock_branch: {chosen} is {args.cell} in place of {masters[chosen]}")


if __name__ == "__main__":
    main()
