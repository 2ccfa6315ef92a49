#!/usr/bin/env python3
"""Holds the abstract LEF of ifp to the die's DEF and the pin order."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PIN_LAYERS, read_pin_order  # noqa: E402

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")


class Shapes:
    def __init__(self, path):
        self.pins = {}
        self.uses = {}
        self.stripes = {}
        self.obstructions = {}
        self.size = None
        self.origin = (0, 0)
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "units":
                    self.units = int(fields[1])
                elif kind in ("size", "origin"):
                    setattr(self, kind, (int(fields[1]), int(fields[2])))
                elif kind in ("pin", "stripe", "obstruction") and len(fields) == 8:
                    name, use, layer = fields[1:4]
                    box = tuple(int(value) for value in fields[4:8])
                    table = {"pin": self.pins, "stripe": self.stripes, "obstruction": self.obstructions}[kind]
                    key = layer if kind == "obstruction" else name
                    table.setdefault(key, set()).add((layer, box) if kind != "obstruction" else box)
                    if kind == "pin":
                        self.uses[name] = use
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"check_lef: {path}:{number}: unparsed line: {line.strip()}")
        if self.size is None or not self.pins:
            sys.exit(f"check_lef: {path}: no size or no pins")

    def moved(self):
        """Pins relative to the die's lower left corner."""
        x0, y0 = self.origin
        return {name: {(layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in shapes}
                for name, shapes in self.pins.items()}


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-shapes", required=True)
    parser.add_argument("--def-shapes", required=True)
    parser.add_argument("--pins", required=True, help="pin order, edge by edge")
    args = parser.parse_args()

    lef = Shapes(args.lef_shapes)
    die = Shapes(args.def_shapes)
    faults = []
    width, height = die.size

    # Outline
    if lef.size != die.size:
        faults.append(f"size {lef.size} against the die's {die.size}")

    # Signal pins: same shapes as the DEF, on their edge and layer, in order
    die_pins = die.moved()
    order = read_pin_order(args.pins)
    listed = {name: edge for edge, names in order.items() for name in names}
    signals = {name for name, use in lef.uses.items() if use not in SUPPLY_USES}
    die_signals = {name for name, use in die.uses.items() if use not in SUPPLY_USES}
    for name in sorted(signals ^ die_signals):
        faults.append(f"{name}: in only one of the LEF and the DEF")
    for name in sorted(set(listed) ^ signals):
        faults.append(f"{name}: in only one of the LEF and the pin order")
    for edge, names in order.items():
        along = []
        for name in names:
            if name not in lef.pins:
                continue
            shapes = lef.pins[name]
            if name in die_pins and shapes != die_pins[name]:
                faults.append(f"{name}: LEF shapes {sorted(shapes)} against the DEF's {sorted(die_pins[name])}")
            layers = {layer for layer, _ in shapes}
            if layers != {PIN_LAYERS[edge]}:
                faults.append(f"{name}: on {sorted(layers)}, not {PIN_LAYERS[edge]} of the {edge} edge")
            boxes = [box for _, box in shapes]
            touches = {"west": min(box[0] for box in boxes) == 0,
                       "east": max(box[2] for box in boxes) == width,
                       "south": min(box[1] for box in boxes) == 0,
                       "north": max(box[3] for box in boxes) == height}[edge]
            if not touches:
                faults.append(f"{name}: not on the {edge} edge")
            centre = [(box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2 for box in boxes]
            along.append((min(centre), name))
        if [name for _, name in sorted(along)] != [name for _, name in along]:
            faults.append(f"{edge} edge: pins out of the listed order")

    # Supply pins on the die's top supply stripes, and only there
    supplies = sorted(name for name, use in lef.uses.items() if use in SUPPLY_USES)
    if not supplies:
        faults.append("no supply pins")
    for name in supplies:
        shapes = lef.pins[name]
        stripes = {box for layer, box in die.stripes.get(name, set()) if layer == SUPPLY_LAYER}
        if not stripes:
            faults.append(f"{name}: the DEF has no {SUPPLY_LAYER} stripes")
        for layer, box in sorted(shapes):
            if layer != SUPPLY_LAYER:
                faults.append(f"{name}: shape on {layer}")
            elif not any(inside(box, stripe) for stripe in stripes):
                faults.append(f"{name}: shape {box} lies on no {SUPPLY_LAYER} stripe")
        for stripe in sorted(stripes):
            if not any(inside(stripe, box) for layer, box in shapes if layer == SUPPLY_LAYER):
                faults.append(f"{name}: stripe {stripe} has no pin")

    # Obstructions up to the top supply layer, and nothing on the chip's layers
    for layer in OBSTRUCTED:
        if not lef.obstructions.get(layer):
            faults.append(f"no obstruction on {layer}")
    for layer in CHIP_LAYERS:
        used = len(lef.obstructions.get(layer, ())) + sum(1 for shapes in lef.pins.values() for shape in shapes if shape[0] == layer)
        if used:
            faults.append(f"{used} shapes on {layer}, which belongs to the chip")
    unknown = set(lef.obstructions) - set(OBSTRUCTED) - set(CHIP_LAYERS)
    if unknown:
        faults.append(f"obstructions on {sorted(unknown)}")

    for fault in faults[:20]:
        print(f"lef check: FAIL {fault}")
    if faults:
        print(f"lef check: FAIL, {len(faults)} faults")
        return 1
    print(f"lef check: PASS, {len(signals)} signal pins as in the DEF and the pin order, "
          f"{len(supplies)} supply pins on {sum(len(lef.pins[name]) for name in supplies)} {SUPPLY_LAYER} shapes, "
          f"obstructions on {', '.join(OBSTRUCTED)}, nothing on {', '.join(CHIP_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
