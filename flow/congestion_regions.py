#!/usr/bin/env python3
"""Global-route overflow of a layout by region: each entry of the global
router's congestion report is put between the two macros nearest to its
centre (or beside one, where the second is more than twice as far), and the
overflow is summed for each region and direction."""
import argparse
import re
import sys
from collections import defaultdict

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
MACRO = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their sizes")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    definition = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    macros = []
    for name, master, x, y in MACRO.findall(definition):
        if master not in sizes:
            sys.exit(f"congestion regions: no LEF size for {master}")
        width, height = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        macros.append((name.split(".")[0], x0, y0, x0 + width, y0 + height))
    if not macros:
        sys.exit("congestion regions: no macro in the DEF")

    entries = ENTRY.findall(open(args.report).read())
    if not entries:
        sys.exit("congestion regions: no entry in the report")
    totals = defaultdict(lambda: defaultdict(int))
    for direction, overflow, x0, y0, x1, y1 in entries:
        cx, cy = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        distances = sorted((max(mx0 - cx, 0, cx - mx1) + max(my0 - cy, 0, cy - my1), name)
                           for name, mx0, my0, mx1, my1 in macros)
        (d0, first), (d1, second) = distances[0], distances[1]
        region = f"between {min(first, second)} and {max(first, second)}" if d1 <= 2 * d0 + 20 else f"beside {first}"
        totals[region][direction] += int(overflow)
    total = sum(sum(d.values()) for d in totals.values())
    print(f"congestion regions: {len(entries)} entries, overflow {total}")
    for region, by_direction in sorted(totals.items(), key=lambda item: -sum(item[1].values())):
        print(f"congestion regions: {sum(by_direction.values()):5d}  {region}  "
              f"(horizontal {by_direction['Horizontal']}, vertical {by_direction['Vertical']})")


if __name__ == "__main__":
    main()
