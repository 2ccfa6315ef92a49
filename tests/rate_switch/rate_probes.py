"""Probes and held pins of the rate switch bench, and the damaged SDF of its negative run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import read_netlist  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(\s+)((?:\([-0-9.:]*\)\s*)+)(\)\s*)$")
TRIPLE = re.compile(r"\(([-0-9.:]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    """Hierarchical reference to a net or a pin of the netlist under dut."""
    instance, _, port = unescape(name).rpartition("/")
    if not instance:
        instance, port = port, ""
    text = "dut." + (instance if SIMPLE.match(instance) else f"\\{instance} ")
    return text + (f".{port}" if port else "")


def read_network(path):
    network = {"request": [], "unit": [], "hold": [], "sink": [], "probe": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, *fields = line.rstrip("\n").split("\t")
            if kind not in network:
                raise SystemExit(f"rate_probes: unknown line in {path}: {line.strip()}")
            network[kind].append(fields)
    return network


def every_sink(network):
    """Watch every sink instead of the timer's choice."""
    chosen = [fields for fields in network["probe"] if fields[1] == "source"]
    for name, kind, gated in network["sink"]:
        label = "sram" if kind == "memory" else ("gated" if gated == "1" else "ungated") + "-any"
        chosen.append([name, label, "-", name.replace("\\", "").split(".")[0].split("/")[0]])
    network["probe"] = chosen


def write_probes(network, path):
    if len(network["request"]) != 1:
        raise SystemExit(f"rate_probes: the clock unit takes {len(network['request'])} nets from other clocks, "
                         "the bench drives one rate request")
    source = [fields for fields in network["probe"] if fields[1] == "source"]
    if len(source) != 1:
        raise SystemExit("rate_probes: no single probe on the clk_core source")
    with open(path, "w") as out:
        out.write("// Probes and held pins of the clk_core network, written by rate_probes.py\n")
        for index, (pin, kind, arrival, unit) in enumerate(network["probe"]):
            out.write(f"ifp_pulse_probe #(.PIN(\"{unescape(pin)}\"), .KIND(\"{kind}\"), .UNIT(\"{unit}\"), "
                      f".ARRIVAL(\"{arrival}\")) probe_{index} (.clk({reference(pin)}), "
                      f".measuring(measuring), .report(report), .limit_ns(pulse_limit_ns));\n")
        out.write(f"`define RATE_SWITCH_SOURCE {reference(source[0][0])}\n")
        out.write("initial begin\n")
        out.write(f"  force {reference(network['request'][0][0])} = rate_request;\n")
        for (pin,) in network["hold"]:
            out.write(f"  force {reference(pin)} = 1'b1;\n")
        out.write("end\n")
    return len(network["probe"]), len(network["hold"])


def shorten(source, target, pin, add_ns):
    """Delay the rising edge on the wire into one pin."""
    wanted = unescape(pin)
    changed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = INTERCONNECT.match(line) if "INTERCONNECT" in line else None
            if match and unescape(match.group(2)) == wanted:
                delays = TRIPLE.findall(match.group(4))
                if len(delays) == 1:
                    delays.append(delays[0])
                delays[0] = ":".join(f"{float(value) + add_ns:.4f}" if value else "" for value in delays[0].split(":"))
                line = f"{match.group(1)}{match.group(2)}{match.group(3)}{' '.join(f'({d})' for d in delays)}{match.group(5)}"
                changed += 1
            out.write(line)
    if changed != 1:
        raise SystemExit(f"rate_probes: {changed} wires lead to {wanted}, one was to be delayed")


def absent_loads(sdf, cells):
    """Wires of the SDF into cells that are not in the netlist, such as antenna diodes."""
    absent = []
    with open(sdf) as handle:
        for line in handle:
            match = INTERCONNECT.match(line) if "INTERCONNECT" in line else None
            if match:
                instance = unescape(match.group(2)).rpartition("/")[0]
                if instance and instance not in cells:
                    absent.append(instance)
    return absent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--network", required=True)
    parser.add_argument("--probes", required=True, help="include file of the bench to write")
    parser.add_argument("--sdf", help="SDF of the corner")
    parser.add_argument("--damaged-sdf", help="copy of the SDF with one wire delay raised")
    parser.add_argument("--units", help="list of the clock unit's registers to write")
    parser.add_argument("--netlist", help="netlist, to count the SDF wires into cells that it leaves out")
    parser.add_argument("--every-sink", action="store_true", help="watch every sink, about 0.15 s a pin")
    parser.add_argument("--shorten", type=float, default=0.3, help="ns added to the rising wire delay")
    args = parser.parse_args()

    network = read_network(args.network)
    if args.every_sink:
        every_sink(network)
    probes, held = write_probes(network, args.probes)
    print(f"rate_probes: {probes} probes, {held} clock gate pins held high, "
          f"request {unescape(network['request'][0][0])}")
    print(f"PROBES {probes}")
    if args.units:
        with open(args.units, "w") as out:
            for (name,) in network["unit"]:
                out.write(unescape(name) + "\n")
    if args.netlist and args.sdf:
        cells = {name for _, name, _ in read_netlist(args.netlist)}
        outside = absent_loads(args.sdf, cells)
        print(f"rate_probes: {len(outside)} SDF wires lead to cells that the netlist leaves out, such as "
              f"{outside[0] if outside else 'none'}")
        print(f"ABSENT {len(outside)}")
    if args.sdf and args.damaged_sdf:
        # Any sink would do, so the first ungated probe is taken
        victim = next(fields for fields in network["probe"] if fields[1].startswith("ungated-"))[0]
        shorten(args.sdf, args.damaged_sdf, victim, args.shorten)
        print(f"rate_probes: damaged SDF with the rising delay into {unescape(victim)} raised by {args.shorten} ns")
        print(f"DAMAGED {unescape(victim)}")


if __name__ == "__main__":
    sys.exit(main())
