#!/usr/bin/env python3
"""Outline, macro places and pin places of ifp for the layout flow."""

import argparse
import math
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

UTILIZATION = 0.53
# Core margins on the site and row grids
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34

# Area that scan, the clock tree and repair add to the synthesized cells. Scan
# is counted flop by flop, and the tree and repair add 15 to 20% on this kit.
SCAN_FLOP = "sg13g2_sdfrbpq_1"
TREE_AND_REPAIR = 1.18

PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
PIN_PITCH = 10.08
PIN_DEPTH = 1.0
PIN_WIDTH = 0.3


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Instances as (master, name) and ports as (direction, name, width)."""
    instances = []
    ports = []
    text = open(path).read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), name.strip(), width))
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances, ports


def port_bits(ports):
    bits = []
    for _, name, width in ports:
        if width == 1:
            bits.append(name)
        else:
            bits.extend(f"{name}[{index}]" for index in range(width))
    return bits


def read_pin_order(path):
    order = {}
    with open(path) as pins:
        for line in pins:
            line = line.split("#")[0].strip()
            if not line:
                continue
            edge, *names = line.split()
            order.setdefault(edge, []).extend(names)
    return order


def read_arrangement(path):
    """Die, halo, spacings and macro rules of one level."""
    with open(path, "rb") as data:
        arrangement = tomllib.load(data)
    needed = ("die", "halo", "fft_channel", "south_band", "tw_fft_clearance", "tw_clearance", "pos_clearance", "north_strip", "macros")
    missing = [key for key in needed if key not in arrangement]
    if missing:
        sys.exit(f"floorplan: {path} lacks {', '.join(missing)}")
    arrangement["macros"] = {wrapper: tuple(entry) for wrapper, entry in arrangement["macros"].items()}
    return arrangement


def outline(cell_area, macro_area, aspect):
    """Die and core from the area at the target utilization and aspect ratio."""
    core_area = (cell_area + macro_area) / UTILIZATION
    # (W + 2 mx) = aspect (H + 2 my) with W H = core_area
    b = 2.0 * (aspect * CORE_MARGIN_Y - CORE_MARGIN_X)
    core_height = (-b + math.sqrt(b * b + 4.0 * aspect * core_area)) / (2.0 * aspect)
    rows = round(core_height / ROW_HEIGHT)
    die_height = round(rows * ROW_HEIGHT + 2.0 * CORE_MARGIN_Y, 3)
    die_width = snap(aspect * die_height, TRACK_X)
    return die_width, die_height


def core_of(die):
    """Core inside the die margins, on the site and row grids."""
    core_width = snap_down(die[0] - 2.0 * CORE_MARGIN_X, SITE_WIDTH)
    core_height = snap_down(die[1] - 2.0 * CORE_MARGIN_Y, ROW_HEIGHT)
    return (CORE_MARGIN_X, CORE_MARGIN_Y, round(CORE_MARGIN_X + core_width, 3), round(CORE_MARGIN_Y + core_height, 3))


def place_macros(core, found, sizes, arrangement):
    """Lower-left corners in die coordinates, derived from the arrangement rules.
    Each coordinate is rounded towards the inside of the core and away from
    its neighbours, so halos never shrink."""
    x0, y0, x1, y1 = core
    halo = arrangement["halo"]
    size = {name: sizes[found[name][0]] for name in found}
    places = {}

    def down_x(value):
        return snap_down(value, SITE_WIDTH)

    def up_x(value):
        return round(math.ceil(value / SITE_WIDTH - 1e-9) * SITE_WIDTH, 3)

    def down_y(value):
        return snap_down(value, TRACK_Y)

    def up_y(value):
        return round(math.ceil(value / TRACK_Y - 1e-9) * TRACK_Y, 3)

    # Corner macros, pins towards the middle. The north pair stands back from
    # the north edge by the strip, if the arrangement has one.
    top = y1 - arrangement["north_strip"]
    width, height = size["u_ct0"]
    places["u_ct0"] = (x0, down_y(top - height))
    places["u_ct1"] = (x0, y0)
    width, height = size["u_cal0"]
    places["u_cal0"] = (down_x(x1 - width), down_y(top - height))
    places["u_cal1"] = (down_x(x1 - width), y0)

    # The north pocket lies between CT0 and CAL0, POS right below it
    pocket_west = x0 + size["u_ct0"][0]
    pocket_east = places["u_cal0"][0]
    pocket_bottom = min(places["u_ct0"][1], places["u_cal0"][1])
    width, height = size["u_pos"]
    pos_top = pocket_bottom
    if width + 2 * halo > pocket_east - pocket_west:
        # A narrower core leaves POS no room between the corner macros, so it
        # drops below them.
        pos_top -= arrangement["pos_clearance"]
    places["u_pos"] = (down_x((pocket_west + pocket_east - width) / 2), down_y(pos_top - height))

    # TW sits centred above the south band, between the south corner macros
    # where it fits and above them where it does not, the FFT block above TW
    centre = (x0 + x1) / 2
    width, height = size["u_tw"]
    gap_west = x0 + size["u_ct1"][0]
    gap_east = places["u_cal1"][0]
    tw_bottom = y0 + arrangement["south_band"]
    if width + 2 * halo > gap_east - gap_west:
        tw_bottom = max(y0 + size["u_ct1"][1], y0 + size["u_cal1"][1]) + arrangement["tw_clearance"]
    places["u_tw"] = (down_x(centre - width / 2), up_y(tw_bottom))
    block_bottom = up_y(places["u_tw"][1] + height + arrangement["tw_fft_clearance"])
    width, height = size["u_fft0"]
    west = down_x(centre - halo - width)
    east = up_x(centre + halo)
    places["u_fft2"] = (west, block_bottom)
    places["u_fft3"] = (east, block_bottom)
    upper_row = up_y(block_bottom + height + arrangement["fft_channel"])
    places["u_fft0"] = (west, upper_row)
    places["u_fft1"] = (east, upper_row)

    # The band between the FFT block and POS holds the resampler and the
    # nonlinearity unit
    band = places["u_pos"][1] - (upper_row + height) - 2 * halo
    if band < 2 * halo:
        sys.exit(f"floorplan: {band:.0f} um between the FFT block and POS is too little")
    check_macro_pairs(core, places, size, halo)
    return places, size


def check_macro_pairs(core, places, size, halo):
    """Every macro inside the core, and every pair two halos apart."""
    x0, y0, x1, y1 = core
    boxes = {name: (x, y, x + size[name][0], y + size[name][1]) for name, (x, y) in places.items()}
    faults = []
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        if left < x0 - 1e-6 or bottom < y0 - 1e-6 or right > x1 + 1e-6 or top > y1 + 1e-6:
            faults.append(f"{name} lies outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 0:
                faults.append(f"{first} and {second} overlap")
            elif gap < 2 * halo - 1e-6:
                faults.append(f"{first} and {second} are {gap:.2f} um apart, {2 * halo:.0f} um needed")
    if faults:
        for fault in faults:
            print(f"floorplan: {fault}")
        sys.exit(f"floorplan: {len(faults)} macro placement faults")


def edge_spans(core, places, size, arrangement):
    """Free stretch of each edge between the corner macros and their halos.
    Where the north corner macros stand back from the edge, the whole north
    edge is free."""
    x0, y0, x1, y1 = core
    halo = arrangement["halo"]
    west = (places["u_ct1"][1] + size["u_ct1"][1] + halo, places["u_ct0"][1] - halo)
    east = (places["u_cal1"][1] + size["u_cal1"][1] + halo, places["u_cal0"][1] - halo)
    north = (places["u_ct0"][0] + size["u_ct0"][0] + halo, places["u_cal0"][0] - halo)
    if arrangement["north_strip"] > 0:
        north = (x0, x1)
    south = (places["u_ct1"][0] + size["u_ct1"][0] + halo, places["u_cal1"][0] - halo)
    return {"west": west, "east": east, "north": north, "south": south}


def pin_places(die, spans, order):
    """Pins centred on their stretch, in order, at PIN_PITCH or closer."""
    placed = []
    for edge, names in order.items():
        low, high = spans[edge]
        grid = TRACK_Y if edge in ("west", "east") else TRACK_X
        pitch = min(PIN_PITCH, snap_down((high - low) / (len(names) + 1), grid))
        if pitch < 2 * grid:
            sys.exit(f"floorplan: {len(names)} pins do not fit on the {edge} edge")
        start = (low + high) / 2 - pitch * (len(names) - 1) / 2
        for index, name in enumerate(names):
            along = snap(start + index * pitch, grid)
            if edge == "west":
                location = (PIN_DEPTH / 2, along)
            elif edge == "east":
                location = (die[0] - PIN_DEPTH / 2, along)
            elif edge == "south":
                location = (along, PIN_DEPTH / 2)
            else:
                location = (along, die[1] - PIN_DEPTH / 2)
            placed.append((name, edge, location))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--arrangement", required=True, help="die, spacings and macro rules of the level")
    parser.add_argument("--pins", required=True, help="pin order by edge")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    arrangement = read_arrangement(args.arrangement)
    macros = arrangement["macros"]
    sizes = lef_sizes([os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
                      + [os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef")
                         for macro in sorted({entry[0] for entry in macros.values()})])
    instances, ports = read_netlist(args.netlist)

    # Macros by wrapper name and master
    found = {}
    for master, name in instances:
        for wrapper, (macro, _, _) in macros.items():
            if master == macro and name.startswith(wrapper + "."):
                if wrapper in found:
                    sys.exit(f"floorplan: two {macro} under {wrapper}")
                found[wrapper] = (master, name)
    missing = sorted(set(macros) - set(found))
    if missing:
        sys.exit(f"floorplan: no macro found for {', '.join(missing)}")
    if len([1 for master, _ in instances if master.startswith("RM_")]) != len(macros):
        sys.exit("floorplan: the netlist holds macros that the arrangement does not place")

    # Cell area after scan, tree and repair
    cell_area = 0.0
    flops = 0
    for master, name in instances:
        if master.startswith("RM_"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if master.startswith("sg13g2_dfrbpq") and not name.startswith("u_clocks."):
            flops += 1
    scan_growth = flops * (sizes[SCAN_FLOP][0] * sizes[SCAN_FLOP][1]
                           - sizes["sg13g2_dfrbpq_1"][0] * sizes["sg13g2_dfrbpq_1"][1])
    expected_area = (cell_area + scan_growth) * TREE_AND_REPAIR
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in found.values())

    # The outline was derived from the cell area of the frozen RTL and is
    # fixed from then on, so later cell counts move the utilization, not the die.
    die = tuple(arrangement["die"])
    derived = outline(expected_area, macro_area, die[0] / die[1])
    core = core_of(die)
    places, size = place_macros(core, found, sizes, arrangement)

    # Pins in the committed order, every port exactly once
    order = read_pin_order(args.pins)
    listed = [name for names in order.values() for name in names]
    bits = port_bits(ports)
    if sorted(listed) != sorted(bits):
        extra = sorted(set(listed) - set(bits))
        absent = sorted(set(bits) - set(listed))
        sys.exit(f"floorplan: pin order and netlist differ: not ports {extra}, not listed {absent}")
    pins = pin_places(die, edge_spans(core, places, size, arrangement), order)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as mk:
        mk.write(f"# written by flow/floorplan.py from {args.netlist}\n")
        mk.write(f"# cells {cell_area:.0f} um2, {flops} flops to scan, expected {expected_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2\n")
        mk.write(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n")
        mk.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
    with open(os.path.join(args.out, "macros.tcl"), "w") as tcl:
        tcl.write("# written by flow/floorplan.py\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write("set dbu [$block getDbUnitsPerMicron]\n")
        for wrapper, (macro, rule, orientation) in macros.items():
            x, y = places[wrapper]
            tcl.write(f"\n# {wrapper}: {rule}\n")
            tcl.write(f"set inst [$block findInst {{{found[wrapper][1]}}}]\n")
            tcl.write(f"$inst setOrient {orientation}\n")
            tcl.write(f"$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]\n")
            tcl.write("$inst setPlacementStatus LOCKED\n")
    with open(os.path.join(args.out, "pins.tcl"), "w") as tcl:
        tcl.write("# written by flow/floorplan.py\n")
        for name, edge, (x, y) in pins:
            along_x = edge in ("north", "south")
            pin_size = f"{PIN_WIDTH} {PIN_DEPTH}" if along_x else f"{PIN_DEPTH} {PIN_WIDTH}"
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYERS[edge]} "
                      f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{pin_size}}} -force_to_die_boundary\n")
    print(f"floorplan: die {die[0]:.2f} x {die[1]:.2f} um (frozen), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"cells {cell_area / 1e6:.3f} mm2 now and {expected_area / 1e6:.3f} mm2 expected, "
          f"utilization {(expected_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])):.3f}; "
          f"these cells alone would give a die of {derived[0]:.2f} x {derived[1]:.2f} um")


if __name__ == "__main__":
    main()
