#!/usr/bin/env python3
"""Holds a placed DEF of ifp and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# The placed design still lacks the clock tree and hold buffers, which add
# about two points, so the target holds within three.
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
HALO = 40.0
CHAINS = 8
CHAIN_SPREAD = 0.10
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1")
CLOCK_GATE = "sg13g2_slgcp_1"
LOCKUP = "sg13g2_dllrq_1"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
# Spare modules (the plan's spare-cell section): kinds and cells of a
# module, the greatest distance from a standard cell to a module's centre,
# and the smaller one for the control logic's registers
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_MODULE = {
    "flop_0": "sg13g2_sdfrbpq_1", "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "buf_0": "sg13g2_buf_1", "buf_1": "sg13g2_buf_1", "mux2_0": "sg13g2_mux2_1", "xor2_0": "sg13g2_xor2_1",
    "aoi21_0": "sg13g2_a21oi_1", "oai21_0": "sg13g2_o21ai_1", "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo", "tielo_2": "sg13g2_tielo", "tiehi_0": "sg13g2_tiehi",
}
SPARE_REACH = 200.0
SPARE_CONTROL_REACH = 160.0
SPARE_CONTROL = ("u_ahb.", "u_clocks.", "u_resets.", "u_stream_in.u_fifo.", "u_stream_out.u_fifo.")
SPARE_CHANNEL = 100.0
SPARE_MODULES_MIN = 30


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = [tuple(int(value) / self.dbu for value in row)
                     for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            if not name:
                continue
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            self.pins[unescape(name.group(1))] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                special)
        self.nets = {}
        self.pin_net = {}
        for block in self.section(text, "NETS").split(";\n"):
            head = re.match(r"\s*- (\S+)", block)
            if not head:
                continue
            net = unescape(head.group(1))
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
            self.nets[net] = members
            for member in members:
                self.pin_net[member] = net
        self.special_layers = set(re.findall(r"\+ ROUTED (\S+)|NEW (\S+)", self.section(text, "SPECIALNETS")))
        self.special_layers = {layer for pair in self.special_layers for layer in pair if layer}
        self.signal_layers = {layer for pair in re.findall(r"\+ ROUTED (\S+)|NEW (\S+)", self.section(text, "NETS"))
                              for layer in pair if layer}

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_order(path):
    order = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            edge, *names = line.split()
            order.setdefault(edge, []).extend(names)
    return order


def make_variable(path, name):
    match = re.search(rf"^export {name}\s*=\s*(\S+)", open(path).read(), re.M)
    return match.group(1) if match else None


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def passed(self, text):
        print(f"pass {text}")


def check_utilization(design, sizes, check):
    area = 0.0
    spare_area = 0.0
    for name, (master, _, x, y, _) in design.components.items():
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            check.fail(f"utilization: no LEF size for {master}")
            return
        area += sizes[master][0] * sizes[master][1]
        if SPARE.match(name):
            spare_area += sizes[master][0] * sizes[master][1]
    core = design.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    text = (f"utilization {utilization:.1f}% of the core with the spare cells "
            f"({100.0 * (area - spare_area) / core_area:.1f}% without), target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        check.fail(text)
    else:
        check.passed(text)


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, status, orient, (x, y, x + width, y + height))
    return boxes


def check_macros(design, sizes, check):
    boxes = macro_boxes(design, sizes)
    if len(boxes) != 10:
        check.fail(f"macros: {len(boxes)} found, 10 expected")
    core = design.core
    bad = 0
    for name, (master, status, orient, (x0, y0, x1, y1)) in sorted(boxes.items()):
        if orient not in MACRO_ORIENTATIONS:
            check.fail(f"orientation: {name} is {orient}, only R0 and MX are allowed")
            bad += 1
        if status != "FIXED":
            check.fail(f"macros: {name} is {status}, not fixed")
            bad += 1
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            check.fail(f"macros: {name} lies outside the core")
            bad += 1
    if not bad:
        check.passed(f"macros: {len(boxes)} fixed inside the core, all R0 or MX")

    # Halos: macros 2 x 40 um apart, and no cell inside a halo
    names = sorted(boxes)
    close = 0
    for index, first in enumerate(names):
        a = boxes[first][3]
        for second in names[index + 1:]:
            b = boxes[second][3]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < 2 * HALO - 1e-6:
                check.fail(f"halo: {first} and {second} are {max(gap_x, gap_y):.2f} um apart, "
                           f"{2 * HALO:.0f} um needed")
                close += 1
    inside = []
    for name, (master, _, x, y, _) in design.components.items():
        if master.startswith("RM_IHPSG13") or master.startswith(PHYSICAL) or master not in sizes:
            continue
        width, height = sizes[master]
        for _, _, _, (x0, y0, x1, y1) in boxes.values():
            if x < x1 + HALO and x + width > x0 - HALO and y < y1 + HALO and y + height > y0 - HALO:
                inside.append(name)
                break
    if inside:
        check.fail(f"halo: {len(inside)} cells inside a macro halo, such as {inside[0]}")
    if not close and not inside:
        check.passed(f"halo: macros at least {2 * HALO:.0f} um apart, no cell within {HALO:.0f} um of a macro")


def check_pins(design, order, check):
    x0, y0, x1, y1 = design.die
    listed = {name: edge for edge, names in order.items() for name in names}
    signal_pins = {name for name, (_, _, special) in design.pins.items() if not special}
    if set(listed) != signal_pins:
        check.fail(f"pins: the pin order and the DEF differ in {sorted(set(listed) ^ signal_pins)[:5]}")
        return
    wrong = []
    for edge, names in order.items():
        along = []
        for name in names:
            layer, place, _ = design.pins[name]
            if place is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = place
            side = {"west": abs(x - x0) < 2, "east": abs(x - x1) < 2,
                    "south": abs(y - y0) < 2, "north": abs(y - y1) < 2}[edge]
            if not side:
                wrong.append(f"{name} not on the {edge} edge")
            if layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {layer}")
            along.append(y if edge in ("west", "east") else x)
        if along != sorted(along):
            wrong.append(f"{edge} edge out of order")
    if wrong:
        check.fail(f"pins: {len(wrong)} faults, such as {wrong[0]}")
    else:
        check.passed(f"pins: {len(listed)} signal pins on their edges, in order, on Metal1 to Metal5")


def check_layers(design, config, fastroute, check):
    low = make_variable(config, "MIN_ROUTING_LAYER")
    high = make_variable(config, "MAX_ROUTING_LAYER")
    faults = []
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"routing layers {low} to {high}")
    for first, last in re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", open(fastroute).read()):
        if first not in SIGNAL_LAYERS or last not in SIGNAL_LAYERS:
            faults.append(f"global routing layers {first} to {last}")
    above = design.signal_layers - set(SIGNAL_LAYERS) - {layer.replace("Metal", "Via") for layer in SIGNAL_LAYERS}
    if above:
        faults.append(f"signal wires on {sorted(above)}")
    supply = {layer for name, (layer, _, special) in design.pins.items() if special}
    if supply != {SUPPLY_LAYER}:
        faults.append(f"supply pins on {sorted(supply)}")
    if "TopMetal2" in design.special_layers:
        faults.append("grid wires on TopMetal2")
    if faults:
        check.fail(f"layers: {'; '.join(faults)}")
    else:
        check.passed(f"layers: signals on {low} to {high}, supply pins on {SUPPLY_LAYER}, nothing on TopMetal2")


def drivers(design, net):
    """Instances and pins on a net."""
    return design.nets.get(net, [])


def passing(master, pin):
    """Output pin and inversion of a buffer or inverter input, else None."""
    if pin != "A":
        return None
    if master.startswith(BUFFERS):
        return "X", False
    if master.startswith(INVERTERS):
        return "Y", True
    return None


def follow_buffers(design, net, inverted=False):
    """Loads on a net and on the nets behind the buffers and inverters that it
    drives, each with the parity of inversions on the way."""
    loads = []
    for inst, pin in drivers(design, net):
        if inst == "PIN":
            loads.append((inst, pin, "", inverted))
            continue
        master = design.components.get(inst, ("",))[0]
        through = passing(master, pin)
        if through:
            output, inverts = through
            loads.extend(follow_buffers(design, design.pin_net.get((inst, output)), inverted ^ inverts))
        else:
            loads.append((inst, pin, master, inverted))
    return loads


def root_port(design, net):
    """The port that a net comes from through buffers and inverters, with the
    parity of inversions, or None."""
    inverted = False
    for _ in range(64):
        members = drivers(design, net)
        for inst, pin in members:
            if inst == "PIN":
                return pin, inverted
        source = None
        for inst, pin in members:
            master = design.components.get(inst, ("",))[0]
            if master.startswith(BUFFERS) and pin == "X":
                source = design.pin_net.get((inst, "A"))
            elif master.startswith(INVERTERS) and pin == "Y":
                source = design.pin_net.get((inst, "A"))
                inverted = not inverted
        if source is None:
            return None
        net = source
    return None


def check_scan(design, check):
    # spare flops stay out of the chains, with their test enables tied low
    scan_flops = {name for name, (master, *_) in design.components.items()
                  if master in SCAN_FLOPS and not SPARE.match(name)}
    lengths = []
    chained = set()
    faults = []
    inversions = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design.pin_net.get(("PIN", port))
        if net is None:
            faults.append(f"{port} is not connected")
            continue
        length = 0
        last = None
        inverted = False
        for _ in range(len(scan_flops) + 16):
            loads = follow_buffers(design, net, inverted)
            ends = [entry for entry in loads if entry[0] == "PIN" and entry[1] == f"scan_out[{chain}]"]
            if ends:
                inverted = ends[0][3]
                break
            following = [entry for entry in loads
                         if (entry[2] in SCAN_FLOPS and entry[1] == "SCD") or (entry[2] == LOCKUP and entry[1] == "D")]
            if len(following) != 1:
                faults.append(f"chain {chain} forks or breaks after {last or port}")
                break
            inst, pin, master, inverted = following[0]
            if inst in chained:
                faults.append(f"chain {chain} meets {inst} a second time")
                break
            if master in SCAN_FLOPS:
                chained.add(inst)
                length += 1
                last = inst
            net = design.pin_net.get((inst, "Q"))
        else:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last and re.search(r"\.stage1(\[|\$)", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        if inverted:
            inversions.append(chain)
        lengths.append(length)
    unchained = scan_flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
    if len(lengths) == CHAINS and min(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) > CHAIN_SPREAD:
        faults.append(f"chains of {lengths} differ by more than {CHAIN_SPREAD:.0%}")
    if faults:
        check.fail(f"scan: {'; '.join(faults[:4])}")
    else:
        inverting = f", chains {inversions} inverting" if inversions else ""
        check.passed(f"scan: {CHAINS} chains of {', '.join(map(str, lengths))} flops, every scan flop in one{inverting}")

    # Test enables of scan flops and clock gates
    gates = [name for name, (master, *_) in design.components.items() if master == CLOCK_GATE]
    off = []
    for name in gates + sorted(scan_flops):
        net = design.pin_net.get((name, "SCE"))
        if net is None or root_port(design, net) != ("scan_en", False):
            off.append(name)
    if off:
        check.fail(f"scan enable: {len(off)} test enables not on scan_en, such as {off[0]}")
    else:
        check.passed(f"scan enable: all {len(gates)} clock gates and {len(scan_flops)} scan flops on scan_en")


def check_spares(design, sizes, check):
    modules = {}
    for name, (master, _, x, y, _) in design.components.items():
        match = SPARE.match(name)
        if match:
            width, height = sizes.get(master, (0.0, 0.0))
            modules.setdefault(int(match.group(1)), {})[match.group(2)] = (master, x + width / 2, y + height / 2)
    if len(modules) < SPARE_MODULES_MIN:
        check.fail(f"spares: {len(modules)} modules, fewer than {SPARE_MODULES_MIN}")
        if not modules:
            return
    missing = sorted(set(range(max(modules) + 1)) - set(modules))
    if missing:
        check.fail(f"spares: modules {' '.join(map(str, missing))} missing from 0 to {max(modules)}")
    incomplete = [k for k, cells in modules.items()
                  if {kind: cell[0] for kind, cell in cells.items()} != SPARE_MODULE]
    if incomplete:
        check.fail(f"spares: modules {' '.join(map(str, sorted(incomplete)))} do not hold the plan's cells")
    else:
        check.passed(f"spares: {len(modules)} modules of {len(SPARE_MODULE)} cells each, "
                     f"{len(modules) * len(SPARE_MODULE)} cells")
    centres = {k: (sum(c[1] for c in cells.values()) / len(cells), sum(c[2] for c in cells.values()) / len(cells))
               for k, cells in modules.items()}

    # macro channels
    boxes = [box for _, _, _, box in macro_boxes(design, sizes).values()]
    channels = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high = (a[3], b[1]) if a[3] <= b[1] else (b[3], a[1])
                if 0 < high - low < SPARE_CHANNEL:
                    channels.append((max(a[0], b[0]), low, min(a[2], b[2]), high))
            if min(a[3], b[3]) > max(a[1], b[1]):
                low, high = (a[2], b[0]) if a[2] <= b[0] else (b[2], a[0])
                if 0 < high - low < SPARE_CHANNEL:
                    channels.append((low, max(a[1], b[1]), high, min(a[3], b[3])))
    in_channel = [k for k, (x, y) in centres.items() if any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels)]
    if in_channel:
        check.fail(f"spares: modules {' '.join(map(str, sorted(in_channel)))} lie in a macro channel")
    else:
        check.passed(f"spares: no module in the {len(channels)} macro channels under {SPARE_CHANNEL:.0f} um")

    # distance from every standard cell
    worst = (0.0, "")
    worst_control = (0.0, "")
    points = list(centres.values())
    for name, (master, _, x, y, _) in design.components.items():
        if master.startswith(PHYSICAL) or master.startswith("RM_IHPSG13") or SPARE.match(name):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cx, cy = x + width / 2, y + height / 2
        distance = min(((cx - px) ** 2 + (cy - py) ** 2) ** 0.5 for px, py in points)
        if distance > worst[0]:
            worst = (distance, name)
        if name.startswith(SPARE_CONTROL) and distance > worst_control[0]:
            worst_control = (distance, name)
    for (distance, name), reach, what in ((worst, SPARE_REACH, "standard cell"),
                                          (worst_control, SPARE_CONTROL_REACH, "control register")):
        text = f"spares: farthest {what} {name} is {distance:.0f} um from a module, limit {reach:.0f}"
        if distance > reach:
            check.fail(text)
        else:
            check.passed(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    design = Def(args.def_file)
    if not design.components or not design.rows:
        sys.exit(f"check_layout: {args.def_file} holds no placed design")
    sizes = lef_sizes(args.lef)
    # The core is the rows' bounding box
    site_ends = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           open(args.def_file).read(), re.M)
    x1 = max((int(x) + int(count) * int(step)) / design.dbu for x, _, count, _, step, _ in site_ends)
    y1 = max(row[1] for row in design.rows) + 3.78
    design.core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows), x1, y1)

    check = Checker()
    check_utilization(design, sizes, check)
    check_macros(design, sizes, check)
    check_pins(design, read_pin_order(args.pins), check)
    check_layers(design, args.config, args.fastroute, check)
    check_scan(design, check)
    check_spares(design, sizes, check)
    if check.failures:
        print(f"check_layout: {len(check.failures)} failed")
        sys.exit(1)
    print("check_layout: all passed")


if __name__ == "__main__":
    main()
