#!/usr/bin/env python3
"""Find the nets and pins of a routed netlist that match those of the
synthesized netlist that a metal-only change names.

Both netlists are simulated from the same random values on every register
and macro output (by instance and pin) and every input port, from the cell
functions of the Liberty file, 256 patterns at once. A net of the synthesized
netlist maps to the routed net with the same values: the one driven by the
same instance where there is one, else the one nearest its root through
buffers. A pin maps to the pin of the same instance whose net has the values
of the synthesized pin's net. A net or pin that does not map stops the run.

    map_nets.py --synth ifp.v --routed 6_final.v --liberty slow.lib \
        --net _01375_ --pin _56679_/B2 --out mapped.tcl
"""
import argparse
import hashlib
import re
import sys

import numpy as np

from find_net import compile_function, liberty_functions, read_netlist

WORDS = 4
ALL = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
NONE = np.zeros(WORDS, dtype=np.uint64)
OUTPUT_PINS = ("Q", "Y", "X", "L_HI", "L_LO", "GCLK")


def source(key):
    """Random values of a source, the same in every netlist"""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)


class Netlist:
    def __init__(self, path, cells):
        self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.by_name = {name: (cell, pins) for cell, name, pins in self.instances}
        self.drivers = {}
        self.values = {"1'b1": ALL, "1'b0": NONE, "1'h1": ALL, "1'h0": NONE}
        self.alias = {left: right for left, right in assigns}
        for cell, name, pins in self.instances:
            outputs = self._outputs(cell, pins)
            for pin in outputs:
                net = pins.get(pin)
                if net:
                    self.drivers[net] = (name, pin)
            if self._is_source(cell):
                for pin in outputs:
                    if pins.get(pin):
                        self.values[pins[pin]] = source(f"{name}/{pin}")
        self.compiled = {}
        sys.setrecursionlimit(200000)
        for net in list(self.drivers):
            self.value(net)
        for left, right in self.alias.items():
            self.values[left] = self.value(right)

    def _outputs(self, cell, pins):
        if cell in self.cells:
            return [pin for pin in self.cells[cell][0]]
        return [pin for pin in pins if pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin)]

    def _is_source(self, cell):
        if cell not in self.cells:
            return True
        outputs, _, sequential = self.cells[cell]
        return sequential or any(function is None for function in outputs.values())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            if net in self.alias:
                return self.value(self.alias[net])
            # input ports and undriven nets
            self.values[net] = source(f"port {net}")
            return self.values[net]
        name, pin = self.drivers[net]
        cell, pins = self.by_name[name]
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[cell][0][pin])
        inputs = {p: self.value(pins[p]) if pins.get(p) else NONE for p in self.cells[cell][1]}
        self.values[net] = eval(self.compiled[key], {"ALL": ALL, "NONE": NONE}, {"v": inputs})
        return self.values[net]

    def root_distance(self, net):
        """Buffers between a net and its first driver that is not a buffer"""
        hops = 0
        while net in self.drivers and hops < 64:
            name, _ = self.drivers[net]
            cell, pins = self.by_name[name]
            if not re.match(r"sg13g2_buf_", cell):
                break
            net = pins["A"]
            hops += 1
        return hops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN of the synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_functions(args.liberty)
    synth = Netlist(args.synth, cells)
    routed = Netlist(args.routed, cells)
    by_value = {}
    for net, word in routed.values.items():
        if not net.startswith("1'"):
            by_value.setdefault(word.tobytes(), []).append(net)

    lines = []
    failed = False
    for net in args.net:
        if net not in synth.values:
            print(f"map nets: no net {net} in {args.synth}")
            failed = True
            continue
        candidates = by_value.get(synth.values[net].tobytes(), [])
        if not candidates:
            inverted = by_value.get((~synth.values[net]).tobytes(), [])
            print(f"map nets: no routed net equals {net}" + (f" (its complement is on {inverted[0]})" if inverted else ""))
            failed = True
            continue
        driver = synth.drivers.get(net)
        same = [c for c in candidates if driver and routed.drivers.get(c) == driver]
        chosen = same[0] if same else min(candidates, key=lambda c: (routed.root_distance(c), c))
        lines.append(f"set {{::eco_net({net})}} {{{chosen}}}")
        print(f"map nets: {net} -> {chosen}" + ("" if same else f" (driver {driver[0] if driver else 'port'} gone, "
                                                                  f"{len(candidates)} equal nets)"))
    for item in args.pin:
        name, pin = item.rsplit("/", 1)
        if name not in synth.by_name or name not in routed.by_name:
            print(f"map nets: no instance {name} in both netlists")
            failed = True
            continue
        synth_net = synth.by_name[name][1].get(pin)
        want = synth.values[synth_net].tobytes()
        cell, pins = routed.by_name[name]
        inputs = [p for p in cells[cell][1] if pins.get(p) and routed.value(pins[p]).tobytes() == want] if cell in cells else []
        if not inputs:
            print(f"map nets: no input of {name} ({cell}) carries the net of {item}")
            failed = True
            continue
        chosen = pin if pin in inputs else inputs[0]
        lines.append(f"set {{::eco_pin({item})}} {{{name} {chosen} {pins[chosen]}}}")
        print(f"map nets: {item} -> {name}/{chosen} on {pins[chosen]}")
    if failed:
        sys.exit("map nets: FAIL")
    with open(args.out, "w") as handle:
        handle.write("# Written by eco/map_nets.py\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
