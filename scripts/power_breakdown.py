#!/usr/bin/env python3
"""Break the sign-off power of the routed layout down by unit, macro and clock.

Cells with a hierarchical name belong to their top-level unit. A flat cell
(_12345_, rebuffer, hold, fanout and the like) belongs to the unit of its
nearest loads: we walk forward through flat cells to the first named cells,
and where those belong to several units the one with the most load pins wins.
A flat cell that reaches no named cell takes the unit of its nearest drivers
instead. The clock network is traced from the clocks of the SDC files, so its
cells form the clock tree whatever their names.
"""

import argparse
import collections
import csv
import json
import re
import sys

from netlist import read_netlist
from saif_pins import find_scope, header_value, parse, unescape

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
TIE = re.compile(r"^sg13g2_tie")
SPARE = re.compile(r"^spare_\d+_")
TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


# Inputs

def read_power(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{line}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = {name: float(fields[index[name]]) for name in COLUMNS[2:]}
            except ValueError:
                raise BreakdownError(f"{path}:{line}: a power that is not a number")
            parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
            if abs(parts - values["total_w"]) > 1e-9 + TOLERANCE * abs(values["total_w"]):
                raise BreakdownError(f"{path}:{line}: internal, switching and leakage do not add up to the total")
            rows[fields[index["instance"]]] = (fields[index["cell"]], values)
    return rows


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        power_mw = float(power["figures"]["power_mw"]["value"])
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise BreakdownError(f"{path}: no power figures")
    if power["status"] != "pass":
        raise BreakdownError(f"{path}: the power check did not pass")
    return power_mw


def read_clocks(paths):
    """Clock names and their source objects, in the order of the files."""
    clocks = []
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read().replace("\\\n", " ")
        except OSError as error:
            raise BreakdownError(f"{path}: {error.strerror}")
        for line in text.splitlines():
            words = line.split()
            if not words or words[0] not in ("create_clock", "create_generated_clock"):
                continue
            name = words[words.index("-name") + 1] if "-name" in words else None
            target = re.findall(r"\[get_(ports|pins)\s+\{?([^\]\}\s]+)\}?\s*\]", line)
            if not name or not target:
                raise BreakdownError(f"{path}: cannot read the clock definition: {line.strip()}")
            kind, source = target[-1]
            if name not in [clock[0] for clock in clocks]:
                clocks.append((name, kind, source))
    if not clocks:
        raise BreakdownError("no clock definition in the SDC files")
    return clocks


def read_enables(path, scope):
    try:
        saif = parse(path)
        duration = int(header_value(saif, "DURATION")[0])
        instances = find_scope(saif, scope)[2:]
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise BreakdownError(str(error) if str(error).startswith(path) else f"{path}: {error}")
    if duration <= 0:
        raise BreakdownError(f"{path}: no duration")
    enables = {}
    for item in instances:
        if not (isinstance(item, list) and item[0] == "INSTANCE"):
            continue
        for block in item[2:]:
            if isinstance(block, list) and block[0] == "NET":
                for record in block[1:]:
                    if record[0] == "GATE":
                        states = {entry[0]: int(entry[1]) for entry in record[1:]}
                        enables[unescape(item[1])] = states["T1"] / duration
    return enables, duration


# Netlist

class Design:
    def __init__(self, path):
        try:
            instances = read_netlist(path)
        except OSError as error:
            raise BreakdownError(f"{path}: {error.strerror}")
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, connections in instances:
            self.cell[name] = cell
            self.pins[name] = {}
            for pin, net in connections.items():
                bits = net[1:-1].split(",") if net.startswith("{") else [net]
                for bit in bits:
                    if not bit or "'" in bit:
                        continue
                    self.pins[name].setdefault(pin, []).append(bit)
                    if pin in OUTPUT_PINS or (MACRO.match(cell) and pin.endswith("_DOUT")):
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def outputs(self, name):
        return [bit for pin, bits in self.pins[name].items() for bit in bits
                if pin in OUTPUT_PINS or pin.endswith("_DOUT")]

    def inputs(self, name):
        return [bit for pin, bits in self.pins[name].items() for bit in bits
                if not (pin in OUTPUT_PINS or pin.endswith("_DOUT"))]

    def net_of(self, name, pin):
        if name not in self.pins or pin not in self.pins[name]:
            raise BreakdownError(f"no pin {name}/{pin} in the netlist")
        return self.pins[name][pin][0]


def is_sequential(cell):
    return bool(FLOP.match(cell) or LATCH.match(cell))


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# Clock network

class ClockNetwork:
    def __init__(self, design, clocks):
        self.design = design
        self.roots = {}
        for name, kind, source in clocks:
            if kind == "ports":
                self.roots[source] = name
            else:
                instance, pin = source.rsplit("/", 1)
                self.roots[design.net_of(instance, pin)] = name
        self.role = {}
        self.domain = {}
        self.branch = {}
        self.sinks = []
        self.gate_parent = {}
        self.clock_as_data = 0

        for net, clock in self.roots.items():
            if net in design.driver:
                self.generation(design.driver[net][0], clock)
        for name, _kind, _source in clocks:
            net = next(net for net, clock in self.roots.items() if clock == name)
            self.trace(net, name)

    def claim(self, name, role, clock, branch):
        self.role[name] = role
        self.domain[name] = clock
        self.branch[name] = branch

    def generation(self, start, clock):
        """Cells that make a derived clock, back to its master clock."""
        pending = [start]
        while pending:
            name = pending.pop()
            if name in self.role:
                continue
            cell = self.design.cell[name]
            self.claim(name, "source", clock, None)
            if FLOP.match(cell):
                continue
            if CLOCK_GATE.match(cell):
                nets = [self.design.net_of(name, "CLK")]
            else:
                nets = self.design.inputs(name)
            for net in nets:
                if net in self.roots or net not in self.design.driver:
                    continue
                driver, _pin = self.design.driver[net]
                if not TIE.match(self.design.cell[driver]):
                    pending.append(driver)

    def trace(self, root, clock):
        pending = collections.deque([(root, None)])
        while pending:
            net, branch = pending.popleft()
            for name, pin in self.design.loads.get(net, []):
                cell = self.design.cell[name]
                if name in self.role:
                    continue
                if MACRO.match(cell):
                    if pin.endswith("_CLK") and "BIST" not in pin:
                        self.sinks.append((name, pin, clock, branch))
                    continue
                if is_sequential(cell):
                    if pin in ("CLK", "GATE", "GATE_N"):
                        self.sinks.append((name, pin, clock, branch))
                    else:
                        self.clock_as_data += 1
                    continue
                if CLOCK_GATE.match(cell):
                    if pin != "CLK":
                        self.clock_as_data += 1
                        continue
                    self.claim(name, "gate", clock, branch)
                    self.gate_parent[name] = branch
                    next_branch = name
                elif BUFFER.match(cell):
                    self.claim(name, "tree", clock, branch)
                    next_branch = branch
                else:
                    self.claim(name, "logic", clock, branch)
                    next_branch = branch
                for output in self.design.outputs(name):
                    if output not in self.roots:
                        pending.append((output, next_branch))


# Attribution

def attribute_units(design, clock, spare_names):
    """Unit of every cell off the clock network."""
    # Named clock gates vote for the cells that drive their enables
    unit = {}
    flat = set()
    for name in design.cell:
        if name in spare_names:
            continue
        if unit_of(name):
            unit[name] = unit_of(name)
        elif name not in clock.role:
            flat.add(name)

    def settle(direction):
        frontier = [name for name in unit]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                if direction == "forward":
                    neighbours = [design.driver[net][0] for net in design.inputs(name) if net in design.driver]
                else:
                    neighbours = [load for net in design.outputs(name) for load, _pin in design.loads.get(net, [])]
                for neighbour in neighbours:
                    if neighbour in flat and neighbour not in unit:
                        votes[neighbour][unit[name]] += 1
            for name, counter in votes.items():
                unit[name] = min(counter, key=lambda key: (-counter[key], key))
            frontier = list(votes)

    # A load pin votes for the unit of its cell, nearest loads first
    settle("forward")
    forward = len(unit)
    settle("backward")
    by_drivers = len(unit) - forward
    lost = sorted(name for name in flat if name not in unit)
    if lost:
        raise BreakdownError(f"{len(lost)} instances reach no named cell, such as {', '.join(lost[:5])}")
    return {name: value for name, value in unit.items() if name not in clock.role}, by_drivers


def group_of_gate(name):
    return re.sub(r"\[\d+\]", "[*]", name.removesuffix(".u_cell"))


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--power", required=True, action="append", metavar="LABEL=TSV",
                        help="power/instances.tsv of a sign-off run; the first gives the detailed tables")
    parser.add_argument("--report", action="append", default=[], metavar="LABEL=JSON",
                        help="report.json of the same run, whose power_mw the file must add up to")
    parser.add_argument("--sdc", required=True, nargs="+",
                        help="SDC files that define the clocks, traced in this order (functional clocks first)")
    parser.add_argument("--saif", help="pin-level SAIF of the window whose gate enable rates are wanted")
    parser.add_argument("--scope", default="ifp_tb/dut", help="instance path of the netlist in the SAIF")
    args = parser.parse_args()

    runs = []
    for item in args.power:
        label, _, path = item.partition("=")
        if not path:
            raise BreakdownError(f"--power {item}: give LABEL=PATH")
        runs.append((label, read_power(path)))
    reports = {}
    for item in args.report:
        label, _, path = item.partition("=")
        if label not in dict(runs):
            raise BreakdownError(f"--report {item}: no --power with the label {label}")
        reports[label] = read_report(path)

    design = Design(args.netlist)
    clock = ClockNetwork(design, read_clocks(args.sdc))
    named_clock_buffers = [name for name in design.cell if name.startswith("clkbuf_") and name not in clock.role]
    if named_clock_buffers:
        raise BreakdownError(f"{len(named_clock_buffers)} clock buffers on no traced clock, such as {named_clock_buffers[0]}")
    spare_names = {name for name in design.cell if SPARE.match(name)}
    unit, by_drivers = attribute_units(design, clock, spare_names)

    # Every instance once, in one group
    for label, rows in runs:
        missing = [name for name in design.cell if name not in rows]
        if missing:
            raise BreakdownError(f"{label}: {len(missing)} netlist instances have no power, such as {missing[0]}")
        strangers = [name for name, (cell, _) in rows.items() if name not in design.cell and not PHYSICAL.match(cell)]
        if strangers:
            raise BreakdownError(f"{label}: {len(strangers)} instances are not in the netlist, such as {strangers[0]}")
        for name, cell in design.cell.items():
            if rows[name][0] != cell:
                raise BreakdownError(f"{label}: {name} is {rows[name][0]} in the power file and {cell} in the netlist")

    def kind(name):
        cell = design.cell[name]
        return "macro" if MACRO.match(cell) else "register" if is_sequential(cell) else "combinational"

    tables = []
    summary = {}
    unit_power = {}
    for label, rows in runs:
        file_total = sum(values["total_w"] for _, values in rows.values())
        groups = collections.defaultdict(float)
        units = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, (cell, values) in rows.items():
            power = values["total_w"]
            if name not in design.cell:
                groups["physical"] += power
            elif name in spare_names:
                groups["spare"] += power
            elif name in clock.role:
                groups["clock"] += power
            else:
                units[unit[name]][kind(name)] += power
                if not unit_of(name):
                    units[unit[name]]["flat"] += power
                groups[kind(name)] += power
        counted = sum(groups.values())
        unit_sum = sum(part["register"] + part["combinational"] + part["macro"] for part in units.values())
        unit_sum += groups["clock"] + groups["spare"] + groups["physical"]
        for what, value in (("the groups", counted), ("the units", unit_sum)):
            if abs(value - file_total) > TOLERANCE * file_total:
                raise BreakdownError(f"{label}: {what} add up to {value * 1e3:.4f} mW, the file to {file_total * 1e3:.4f} mW")
        if label in reports:
            power_mw = reports[label]
            if abs(file_total * 1e3 - power_mw) > TOLERANCE * power_mw:
                raise BreakdownError(f"{label}: the file adds up to {file_total * 1e3:.4f} mW, the report gives {power_mw:.4f} mW")
        summary[label] = (file_total, groups)
        unit_power[label] = units

    first, first_rows = runs[0]
    labels = [label for label, _ in runs]

    # Summary
    rows = []
    for key, title in (("clock", "Clock network"), ("register", "Registers and latches"),
                       ("combinational", "Combinational cells"), ("macro", "SRAM macros"),
                       ("spare", "Spare cells"), ("physical", "Fill and antenna cells")):
        rows.append([title] + [mw(summary[label][1][key]) for label in labels])
    rows.append(["Total"] + [mw(summary[label][0]) for label in labels])
    if reports:
        rows.append(["Sign-off report"] + [f"{reports[label]:.3f}" if label in reports else "" for label in labels])
    tables.append(list_table("Power by cell group (mW)", ["Group"] + labels, rows))

    # By unit
    total = summary[first][0]
    def unit_total(part):
        return part["register"] + part["combinational"] + part["macro"]

    # A clock gate's wrapper keeps only the buffers of its enable, so units
    # under half a microwatt in every run share one row
    names = sorted(unit_power[first], key=lambda name: -unit_total(unit_power[first][name]))
    small = sorted(name for name in names if all(unit_total(unit_power[label][name]) < 0.5e-6 for label in labels))
    order = [[name] for name in names if name not in small] + ([small] if small else [])
    rows = []
    for members in order:
        part = collections.defaultdict(float)
        for name in members:
            for key, value in unit_power[first][name].items():
                part[key] += value
        title = f"``{members[0]}``" if len(members) == 1 else "Other units (" + ", ".join(f"``{name}``" for name in members) + ")"
        row = [title, mw(part["register"]), mw(part["combinational"]), mw(part["macro"]),
               mw(unit_total(part)), mw(part["flat"]), pct(unit_total(part), total)]
        for label in labels[1:]:
            row.append(mw(sum(unit_total(unit_power[label][name]) for name in members)))
        rows.append(row)
    for key, title in (("clock", "Clock network"), ("spare", "Spare cells"), ("physical", "Fill and antenna cells")):
        value = summary[first][1][key]
        rows.append([title, "", "", "", mw(value), "", pct(value, total)] + [mw(summary[label][1][key]) for label in labels[1:]])
    flat_total = sum(part["flat"] for part in unit_power[first].values())
    rows.append(["Total", mw(summary[first][1]["register"]), mw(summary[first][1]["combinational"]),
                 mw(summary[first][1]["macro"]), mw(total), mw(flat_total), "100.0"] + [mw(summary[label][0]) for label in labels[1:]])
    header = ["Unit", "Registers", "Combinational", "Macros", f"Total ({first})", "Flat cells in the total", "Share (%)"]
    tables.append(list_table(f"Power by unit (mW), detail from {first}", header + [f"Total ({label})" for label in labels[1:]], rows))

    # By macro
    rows = []
    macros = sorted(name for name, cell in design.cell.items() if MACRO.match(cell))
    for name in macros:
        rows.append([f"``{name}``", design.cell[name]] + [mw(dict(runs)[label][name][1]["total_w"]) for label in labels])
    rows.append(["Total", ""] + [mw(sum(dict(runs)[label][name][1]["total_w"] for name in macros)) for label in labels])
    tables.append(list_table("Power by SRAM macro (mW)", ["Instance", "Cell"] + labels, rows))

    # Clock network by domain
    # A two-port SRAM's power is split evenly between its clock pins
    clock_pins = collections.Counter(name for name, _pin, _clock, _branch in clock.sinks)

    def sink_share(name, pin):
        return first_rows[name][1]["total_w"] / clock_pins[name]

    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, role in clock.role.items():
        gated = "gated" if clock.branch[name] else "ungated"
        column = "tree" if role == "tree" else "gates"
        parts[(clock.domain[name], gated)][column] += first_rows[name][1]["total_w"]
    for name, pin, domain, branch in clock.sinks:
        parts[(domain, "gated" if branch else "ungated")]["sinks"] += sink_share(name, pin)
    rows = []
    domains = list(dict.fromkeys(domain for domain, _ in sorted(parts, key=lambda key: -sum(parts[key].values()))))
    for domain in domains:
        for gated in ("ungated", "gated"):
            if (domain, gated) not in parts:
                continue
            part = parts[(domain, gated)]
            title = f"``{domain}``" + (" behind clock gates" if gated == "gated" else "")
            rows.append([title, mw(part["tree"]), mw(part["gates"]), mw(part["sinks"]),
                         mw(part["tree"] + part["gates"]), mw(part["tree"] + part["gates"] + part["sinks"])])
    column_sum = {key: sum(part[key] for part in parts.values()) for key in ("tree", "gates", "sinks")}
    rows.append(["Total", mw(column_sum["tree"]), mw(column_sum["gates"]), mw(column_sum["sinks"]),
                 mw(column_sum["tree"] + column_sum["gates"]), mw(sum(column_sum.values()))])
    tables.append(list_table(
        f"Clock power by domain (mW, {first}); sinks are flip-flops, latches and SRAM clock pins at their whole instance power",
        ["Domain", "Buffers and inverters", "Clock gates and clock unit", "Sinks", "Network", "With sinks"], rows))

    # Gating share by domain
    rows = []
    for domain in domains:
        registers = [(name, branch) for name, pin, clock_name, branch in clock.sinks
                     if clock_name == domain and is_sequential(design.cell[name])]
        sram_pins = [branch for name, pin, clock_name, branch in clock.sinks
                     if clock_name == domain and MACRO.match(design.cell[name])]
        behind = sum(1 for _, branch in registers if branch)
        rows.append([f"``{domain}``", len(registers), behind, pct(behind, len(registers)),
                     len(sram_pins), sum(1 for branch in sram_pins if branch)])
    tables.append(list_table("Registers and SRAM clock pins behind a clock gate",
                             ["Domain", "Registers", "Behind a gate", "Share (%)", "SRAM clock pins", "Behind a gate"], rows))

    # Gates and their enable rates
    enables = {}
    if args.saif:
        enables, duration = read_enables(args.saif, args.scope)
    gates = sorted(name for name, role in clock.role.items() if role == "gate")
    groups = collections.OrderedDict()
    for name in gates:
        groups.setdefault(group_of_gate(name), []).append(name)
    behind_power = collections.defaultdict(float)
    direct = collections.defaultdict(lambda: collections.Counter())
    for name, role in clock.role.items():
        if clock.branch[name] and role != "gate":
            behind_power[clock.branch[name]] += first_rows[name][1]["total_w"]
    for name, pin, domain, branch in clock.sinks:
        if branch:
            behind_power[branch] += sink_share(name, pin)
            direct[branch]["registers" if is_sequential(design.cell[name]) else "sram"] += 1
    for name in gates:
        if clock.gate_parent[name]:
            direct[clock.gate_parent[name]]["gates"] += 1
    rows = []
    for group, members in groups.items():
        rates = []
        if args.saif:
            for name in members:
                if name not in enables:
                    raise BreakdownError(f"{args.saif}: no GATE record for {name}")
                rates.append(enables[name])
        parents = {group_of_gate(clock.gate_parent[name]) for name in members if clock.gate_parent[name]}
        rows.append([f"``{group}``", clock.domain[members[0]], ", ".join(f"``{parent}``" for parent in sorted(parents)),
                     len(members), sum(direct[name]["registers"] for name in members),
                     sum(direct[name]["sram"] for name in members), sum(direct[name]["gates"] for name in members),
                     f"{100.0 * sum(rates) / len(rates):.1f}" if rates else "not read",
                     mw(sum(first_rows[name][1]["total_w"] for name in members)),
                     mw(sum(behind_power[name] for name in members))])
    tables.append(list_table(
        f"Clock gates: sinks directly behind each group, enable rate (time GATE is high)"
        f"{' over the SAIF window' if args.saif else ''}, and power ({first})",
        ["Gate group", "Domain", "Parent gate", "Gates", "Registers", "SRAM clock pins", "Nested gates",
         "Enable rate (%)", "Gates (mW)", "Behind (mW)"], rows))

    print("\n".join(tables))
    flat_count = sum(1 for name in unit if not unit_of(name))
    print(f"power breakdown: {len(design.cell)} netlist instances, {len(clock.role)} on the clock network, "
          f"{len(clock.sinks)} clock sinks, {flat_count} flat cells attributed by connectivity "
          f"({by_drivers} of them by their drivers), "
          f"{len(spare_names)} spare cells; {clock.clock_as_data} clock pins reach a data pin", file=sys.stderr)
    for label in labels:
        print(f"power breakdown: {label} adds up to {summary[label][0] * 1e3:.4f} mW", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
