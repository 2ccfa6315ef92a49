#!/usr/bin/env python3
"""Sites of the spare-cell modules of ifp, from the globally placed cells.

Input (written by flow/spares.tcl): lines
    core X0 Y0 X1 Y1
    macro NAME X0 Y0 X1 Y1
    region NAME X0 Y0 X1 Y1
    cell NAME X Y
    flop NAME X Y CLOCKNET
in microns. Output: lines
    module K X Y CLOCKNET
with K counted from 0 in the order of the sites (by row from the south,
then from the west), X Y the module's lower left corner and CLOCKNET the
clock net of the functional flop nearest to it, which the module's flop
joins so that the tree builder balances it.

The rule (the specification's plan, section on spare cells): every standard
cell lies within 200 um of a module's centre, and a register of the control
logic (register file, clock unit, reset control, stream FIFOs) within
160 um, so that the modules lie denser there. No module lies in a macro
channel, that is the space between two macros that face each other across
less than 100 um, nor within 30 um of a macro, nor on a placement region
(the read strips and the clock unit), where legalization would carry it
away. The sites are chosen from a
grid of 20 um by a greedy cover of the cells, taken in bins of 10 um: each
step takes the site that brings the most bins within their distance, until
every bin is within reach. The cover keeps a margin of 10 um (190 um and
150 um), so that legalization may move a module by a few microns without
breaking the rule.
The greedy cover is then shortened: a module that no cell needs alone is
dropped, and a pair of modules is replaced by one site where one reaches
all that needed either.
"""
import argparse
import math
import sys

import numpy as np

REACH_UM = 190.0
CONTROL_REACH_UM = 150.0
CONTROL_PREFIXES = ("u_ahb.", "u_clocks.", "u_resets.", "u_stream_in.u_fifo.", "u_stream_out.u_fifo.")
CHANNEL_UM = 100.0
MACRO_KEEPOUT_UM = 30.0
GRID_UM = 20.0
BIN_UM = 10.0
# A module is about 31 um wide in two rows; its centre lies this far from its corner
MODULE_CENTRE_UM = (16.0, 3.78)
MODULE_SIZE_UM = (32.0, 7.56)


def channels(macros):
    """Rectangles between two macros that face each other across less than CHANNEL_UM."""
    found = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            ax0, ay0, ax1, ay1 = a
            bx0, by0, bx1, by1 = b
            ox0, ox1 = max(ax0, bx0), min(ax1, bx1)
            oy0, oy1 = max(ay0, by0), min(ay1, by1)
            if ox1 > ox0:  # one above the other
                lo, hi = (ay1, by0) if ay1 <= by0 else (by1, ay0)
                if 0 < hi - lo < CHANNEL_UM:
                    found.append((ox0, lo, ox1, hi))
            if oy1 > oy0:  # side by side
                lo, hi = (ax1, bx0) if ax1 <= bx0 else (bx1, ax0)
                if 0 < hi - lo < CHANNEL_UM:
                    found.append((lo, oy0, hi, oy1))
    return found


def inside(x, y, rects, margin=0.0):
    hit = np.zeros(x.shape, dtype=bool)
    for x0, y0, x1, y1 in rects:
        hit |= (x >= x0 - margin) & (x <= x1 + margin) & (y >= y0 - margin) & (y <= y1 + margin)
    return hit


def read(path):
    core, macros, regions, cells, flops = None, [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "core" and len(words) == 5:
                core = tuple(map(float, words[1:]))
            elif words[0] == "macro" and len(words) == 6:
                macros.append(tuple(map(float, words[2:])))
            elif words[0] == "cell" and len(words) == 4:
                cells.append((words[1], float(words[2]), float(words[3])))
            elif words[0] == "region" and len(words) == 6:
                regions.append(tuple(map(float, words[2:])))
            elif words[0] == "flop" and len(words) == 5:
                flops.append((words[1], float(words[2]), float(words[3]), words[4]))
            else:
                sys.exit(f"spare sites: {path}:{number}: unread line: {line.strip()}")
    if core is None or not cells or not flops:
        sys.exit(f"spare sites: {path} lacks the core, the cells or the flops")
    return core, macros, regions, cells, flops


def allowed_sites(core, macros, regions):
    x0, y0, x1, y1 = core
    gx, gy = np.meshgrid(np.arange(x0 + GRID_UM / 2, x1 - 40.0, GRID_UM),
                         np.arange(y0 + GRID_UM / 2, y1 - 10.0, GRID_UM))
    sx, sy = gx.ravel(), gy.ravel()
    keep = ~inside(sx, sy, macros, MACRO_KEEPOUT_UM) & ~inside(sx, sy, channels(macros))
    # A module's footprint reaches MODULE_SIZE_UM up and right of its site
    footprints = [(x0 - MODULE_SIZE_UM[0], y0 - MODULE_SIZE_UM[1], x1, y1) for x0, y0, x1, y1 in regions]
    keep &= ~inside(sx, sy, footprints)
    return sx[keep], sy[keep]


def reached(sx, sy, cx, cy, reach):
    """Boolean matrix: site i reaches cell j."""
    rows = []
    for start in range(0, len(sx), 256):
        d2 = (sx[start:start + 256, None] - cx[None, :]) ** 2 + (sy[start:start + 256, None] - cy[None, :]) ** 2
        rows.append(d2 <= reach[None, :] ** 2)
    return np.vstack(rows)


def choose(core, macros, regions, cells):
    """A greedy cover, then two passes that shorten it: a module that no
    cell needs alone is dropped, and two modules are replaced by one site
    that reaches every cell that needs one of them."""
    sx, sy = allowed_sites(core, macros, regions)
    # cells in bins of BIN_UM, each bin at its cells' mean with their shortest reach
    bins = {}
    for name, x, y in cells:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        entry = bins.setdefault(key, [0.0, 0.0, 0, REACH_UM, name])
        entry[0] += x
        entry[1] += y
        entry[2] += 1
        if name.startswith(CONTROL_PREFIXES):
            entry[3] = CONTROL_REACH_UM
    entries = [bins[key] for key in sorted(bins)]
    cx = np.array([e[0] / e[2] for e in entries])
    cy = np.array([e[1] / e[2] for e in entries])
    reach = np.array([e[3] for e in entries])
    cells = [(e[4], cx[i], cy[i]) for i, e in enumerate(entries)]
    # cells that no allowed site reaches are left to their nearest site
    cover = reached(sx, sy, cx, cy, reach)
    lonely = ~cover.any(axis=0)
    for j in np.flatnonzero(lonely):
        print(f"spare sites: {cells[j][0]} lies beyond reach of every allowed site", file=sys.stderr)
        cover[int(np.argmin((sx - cx[j]) ** 2 + (sy - cy[j]) ** 2)), j] = True
    uncovered = np.ones(len(cells), dtype=bool)
    chosen = []
    while uncovered.any():
        best = int(np.argmax(cover[:, uncovered].sum(axis=1)))
        chosen.append(best)
        uncovered &= ~cover[best]
    improved = True
    while improved:
        improved = False
        count = cover[chosen].sum(axis=0)
        for i in sorted(chosen, key=lambda i: cover[i].sum()):
            if (count[cover[i]] >= 2).all():
                chosen.remove(i)
                count = cover[chosen].sum(axis=0)
                improved = True
        for a in list(chosen):
            for b in list(chosen):
                if a >= b or a not in chosen or b not in chosen:
                    continue
                if (sx[a] - sx[b]) ** 2 + (sy[a] - sy[b]) ** 2 > (4 * REACH_UM) ** 2:
                    continue
                others = [i for i in chosen if i not in (a, b)]
                rest = cover[others].any(axis=0) if others else np.zeros(len(cells), dtype=bool)
                need = (cover[a] | cover[b]) & ~rest
                fits = np.flatnonzero(cover[:, need].all(axis=1))
                if len(fits):
                    chosen = others + [int(fits[np.argmax(cover[fits].sum(axis=1))])]
                    improved = True
    return sorted(((float(sx[i]), float(sy[i])) for i in chosen), key=lambda s: (s[1], s[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed", help="cells and flops, as written by flow/spares.tcl")
    parser.add_argument("out", help="module sites")
    args = parser.parse_args()
    core, macros, regions, cells, flops = read(args.placed)
    sites = choose(core, macros, regions, cells)
    fx = np.array([f[1] for f in flops])
    fy = np.array([f[2] for f in flops])
    with open(args.out, "w") as out:
        for k, (x, y) in enumerate(sites):
            nearest = int(np.argmin((fx - x) ** 2 + (fy - y) ** 2))
            corner_x = x - MODULE_CENTRE_UM[0]
            corner_y = y - MODULE_CENTRE_UM[1]
            out.write(f"module {k} {corner_x:.3f} {corner_y:.3f} {flops[nearest][3]}\n")
    print(f"spare sites: {len(sites)} modules for {len(cells)} cells")


if __name__ == "__main__":
    main()
