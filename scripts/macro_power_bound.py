#!/usr/bin/env python3
"""Upper figure for the SRAM macros' power from their accesses and Liberty energies."""

import argparse
import csv
import os
import re
import sys

CORNER = "typ_1p20V_25C"
CYCLES_FIGURE = "bench_core_cycles_per_interferogram"
TIMER_COLUMNS = ("instance", "cell", "total_w")
MACRO_LINE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", re.M)
CLOCK_PIN = re.compile(r"^([A-Z])_CLK$")
REF_CLOCK = re.compile(r"create_clock\s+-name\s+clk_ref\s+-period\s+([\d.]+)")
PERIOD_TOLERANCE = 0.001

# Wrappers drive REN as the inverse of WEN (or low on a port that never
# reads), so an edge with both enables high never occurs.
READ_STATE = {"MEN": True, "WEN": False, "REN": True}
WRITE_STATE = {"MEN": True, "WEN": True, "REN": False}


class BoundError(Exception):
    pass


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise BoundError(f"{path}: {error.strerror}")


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<newline>\r?\n)
  | (?P<space>[ \t\r]+)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\[\\]+(?:\[[^\]\n]*\])?)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise BoundError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "newline":
            tokens.append(("newline", value, line))
        elif kind == "string":
            tokens.append(("value", value[1:-1], line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    with open_text(path) as handle:
        text = handle.read()
    tokens = liberty_tokens(path, text)
    top = Group("file", [], 1)
    position = parse_body(path, tokens, 0, top, closed=False)
    if position != len(tokens):
        raise BoundError(f"{path}:{tokens[position][2]}: text after the last group")
    return top


def parse_body(path, tokens, position, group, closed):
    def kind_at(index):
        return tokens[index][0] if index < len(tokens) else "end"

    while True:
        while kind_at(position) in ("newline", ";"):
            position += 1
        if kind_at(position) == "end":
            if closed:
                raise BoundError(f"{path}: group {group.kind} from line {group.line} is not closed")
            return position
        if kind_at(position) == "}":
            if not closed:
                raise BoundError(f"{path}:{tokens[position][2]}: a brace that closes nothing")
            return position + 1
        if kind_at(position) != "value":
            raise BoundError(f"{path}:{tokens[position][2]}: expected a name, found {tokens[position][1]!r}")
        name, line = tokens[position][1], tokens[position][2]
        position += 1

        # name : value ;
        if kind_at(position) == ":":
            position += 1
            if kind_at(position) != "value":
                raise BoundError(f"{path}:{line}: attribute {name} has no value")
            group.attributes[name] = tokens[position][1]
            position += 1
            if kind_at(position) not in (";", "newline", "}", "end"):
                raise BoundError(f"{path}:{line}: attribute {name} has more than one value")
            continue

        # name ( args ) { body } or name ( args ) ;
        if kind_at(position) != "(":
            raise BoundError(f"{path}:{line}: cannot read the statement {name}")
        position += 1
        args = []
        while kind_at(position) != ")":
            if kind_at(position) == "value":
                args.append(tokens[position][1])
            elif kind_at(position) not in (",", "newline"):
                raise BoundError(f"{path}:{line}: cannot read the arguments of {name}")
            position += 1
        position += 1
        if kind_at(position) == "{":
            child = Group(name, args, line)
            position = parse_body(path, tokens, position + 1, child, closed=True)
            group.groups.append(child)
        elif kind_at(position) in (";", "newline", "}", "end"):
            group.complex.setdefault(name, []).append(args)
        else:
            raise BoundError(f"{path}:{line}: cannot read the statement {name}")


# Liberty when conditions

WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!&|^*+()']))")


def evaluate_when(text, values, where):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = WHEN_TOKEN.match(text, position)
        if match is None:
            raise BoundError(f"{where}: cannot read the condition {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = both() or result
        return result

    def both():
        result = differ()
        while peek() in ("&", "*"):
            take()
            result = differ() and result
        return result

    def differ():
        result = negate()
        while peek() == "^":
            take()
            result = negate() != result
        return result

    def negate():
        if peek() == "!":
            take()
            return not negate()
        result = operand()
        while peek() == "'":
            take()
            result = not result
        return result

    def operand():
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise BoundError(f"{where}: unbalanced condition {text!r}")
            return result
        if token in ("0", "1"):
            return token == "1"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise BoundError(f"{where}: cannot read the condition {text!r}")
        if token not in values:
            raise BoundError(f"{where}: the condition {text!r} names {token}, which has no state here")
        return values[token]

    result = either()
    if peek() is not None:
        raise BoundError(f"{where}: cannot read the condition {text!r}")
    return result


# Liberty energies

def group_numbers(path, group, attribute):
    numbers = []
    for args in group.complex.get(attribute, []):
        for arg in args:
            for field in arg.split(","):
                try:
                    numbers.append(float(field))
                except ValueError:
                    raise BoundError(f"{path}:{group.line}: {group.kind} has a value that is not a number: {field!r}")
    return numbers


def edge_energy(path, group):
    """Largest rise plus largest fall energy of one internal_power group."""
    energy = 0.0
    for child in group.groups:
        if child.kind not in ("rise_power", "fall_power"):
            raise BoundError(f"{path}:{child.line}: unexpected group {child.kind} in internal_power")
        numbers = group_numbers(path, child, "values")
        if not numbers:
            raise BoundError(f"{path}:{child.line}: {child.kind} has no values")
        energy += max(numbers)
    if not group.groups:
        raise BoundError(f"{path}:{group.line}: internal_power has neither rise_power nor fall_power")
    return energy


def unit_scale(path, text, pattern, scales, name):
    match = re.fullmatch(pattern, text.strip())
    if match is None or match.group(2) not in scales:
        raise BoundError(f"{path}: cannot read {name} {text!r}")
    return float(match.group(1)) * scales[match.group(2)]


def read_master(path, master):
    library = parse_liberty(path)
    libraries = library.children("library")
    if len(libraries) != 1:
        raise BoundError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]

    # units
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0]) != 2:
        raise BoundError(f"{path}: no capacitive_load_unit")
    farad = unit_scale(path, "".join(load[0]), r"([\d.eE+-]+)(ff|pf)", {"ff": 1e-15, "pf": 1e-12},
                       "capacitive_load_unit")
    volt = unit_scale(path, library.attributes.get("voltage_unit", ""), r"([\d.]+)\s*(mV|V)",
                      {"mV": 1e-3, "V": 1.0}, "voltage_unit")
    energy_pj = farad * volt * volt / 1e-12
    leakage_mw = unit_scale(path, library.attributes.get("leakage_power_unit", ""), r"([\d.]+)\s*(pW|nW|uW|mW)",
                            {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}, "leakage_power_unit")

    cells = [cell for cell in library.children("cell") if cell.args == [master]]
    if len(cells) != 1:
        raise BoundError(f"{path}: no cell {master}")
    cell = cells[0]

    pins = cell.children("pin")
    for bus in cell.children("bus") + cell.children("bundle"):
        pins += bus.children("pin")
    clock_pins = [pin for pin in pins if pin.attributes.get("clock") == "true" and len(pin.args) == 1
                  and CLOCK_PIN.match(pin.args[0])]
    if not clock_pins:
        raise BoundError(f"{path}: {master} has no port clock pin")

    # largest energy of each access over the port clocks
    access = {}
    for label, state in (("read", READ_STATE), ("write", WRITE_STATE)):
        best = None
        for pin in clock_pins:
            port = CLOCK_PIN.match(pin.args[0]).group(1)
            values = {f"{port}_{name}": level for name, level in state.items()}
            groups = pin.children("internal_power")
            if not groups:
                raise BoundError(f"{path}:{pin.line}: clock pin {pin.args[0]} has no internal_power")
            matched = []
            for group in groups:
                when = group.attributes.get("when")
                if when is None or evaluate_when(when, values, f"{path}:{group.line}"):
                    matched.append((edge_energy(path, group) * energy_pj, when or "always"))
            if not matched:
                raise BoundError(f"{path}:{pin.line}: no internal_power of {pin.args[0]} applies to a {label}")
            energy, when = max(matched)
            when = " ".join(re.sub(rf"\b{port}_", "", when).split())
            if best is None or energy > best[0] + 1e-9:
                best = (energy, [pin.args[0]], when)
            elif abs(energy - best[0]) <= 1e-9:
                best[1].append(pin.args[0])
        access[label] = best

    # leakage
    figures = []
    if "cell_leakage_power" in cell.attributes:
        try:
            figures.append(float(cell.attributes["cell_leakage_power"]))
        except ValueError:
            raise BoundError(f"{path}:{cell.line}: cell_leakage_power is not a number")
    for group in cell.children("leakage_power"):
        try:
            figures.append(float(group.attributes["value"]))
        except (KeyError, ValueError):
            raise BoundError(f"{path}:{group.line}: leakage_power has no value")
    if not figures:
        raise BoundError(f"{path}: {master} has no leakage")
    return access["read"], access["write"], max(figures) * leakage_mw


# Project inputs

def read_accesses(path):
    with open_text(path) as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != ["macro", "reads", "writes"]:
        raise BoundError(f"{path}: the header must be macro,reads,writes")
    accesses = {}
    for fields in reader:
        if len(fields) != 3:
            raise BoundError(f"{path}: the row {','.join(fields)} has {len(fields)} fields")
        try:
            reads, writes = float(fields[1]), float(fields[2])
        except ValueError:
            raise BoundError(f"{path}: the row {','.join(fields)} has a count that is not a number")
        if reads < 0 or writes < 0:
            raise BoundError(f"{path}: a negative count for {fields[0]}")
        if fields[0] in accesses:
            raise BoundError(f"{path}: {fields[0]} appears twice")
        accesses[fields[0]] = (reads, writes)
    if not accesses:
        raise BoundError(f"{path}: no macros")
    return accesses


def read_macros(path, units):
    with open_text(path) as handle:
        found = MACRO_LINE.findall(handle.read())
    if not found:
        raise BoundError(f"{path}: no SRAM macros")
    macros = {}
    for unit in units:
        matches = [(master, name) for master, name in found if name.startswith(unit + ".")]
        if len(matches) != 1:
            raise BoundError(f"{path}: {len(matches)} macros in unit {unit}")
        macros[unit] = (matches[0][1], matches[0][0])
    counted = {name for name, _ in macros.values()}
    uncounted = [name for _, name in found if name not in counted]
    if uncounted:
        raise BoundError(f"{path}: the access table has no row for {', '.join(uncounted)}")
    return macros


def read_cycles(path, design):
    with open_text(path) as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == design and row[1] == CYCLES_FIGURE:
                try:
                    cycles = float(row[2])
                except ValueError:
                    break
                if cycles > 0:
                    return cycles
                break
    raise BoundError(f"{path}: no {CYCLES_FIGURE} for {design}")


def read_timer(path, instances, period_ns):
    # The timer's figure only counts beside a bound of the same rate.
    sdc = os.path.join(os.path.dirname(path), "mode.sdc")
    with open_text(sdc) as handle:
        match = REF_CLOCK.search(handle.read())
    if match is None:
        raise BoundError(f"{sdc}: no clk_ref period")
    timer_period = float(match.group(1))
    if abs(timer_period - period_ns) > PERIOD_TOLERANCE * period_ns:
        raise BoundError(f"{path}: the timer ran clk_ref at {timer_period:.3f} ns, the bound is for {period_ns:.3f} ns")

    wanted = {name: master for name, master in instances}
    figures = {}
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None) or []
        missing = [name for name in TIMER_COLUMNS if name not in header]
        if missing:
            raise BoundError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in TIMER_COLUMNS}
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise BoundError(f"{path}:{line}: {len(fields)} fields, the header has {len(header)}")
            name = fields[index["instance"]]
            if name not in wanted:
                continue
            if fields[index["cell"]] != wanted[name]:
                raise BoundError(f"{path}:{line}: {name} is {fields[index['cell']]}, the netlist has {wanted[name]}")
            try:
                figures[name] = float(fields[index["total_w"]]) * 1e3
            except ValueError:
                raise BoundError(f"{path}:{line}: the power of {name} is not a number")
    absent = [name for name in wanted if name not in figures]
    if absent:
        raise BoundError(f"{path}: no power for {', '.join(absent)}")
    return figures


# Table

def count_text(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.2f}"


def list_table(caption, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True,
                        help="clk_ref period; clk_core runs at it at full rate")
    parser.add_argument("--accesses", default="runs/sram_accesses.csv")
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/ifp/base/6_final.v")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--design", default="ifp")
    parser.add_argument("--timer", help="instances.tsv of a power run at the same clk_ref period")
    args = parser.parse_args()

    try:
        if args.period_ns <= 0:
            raise BoundError("the period must be positive")
        accesses = read_accesses(args.accesses)
        macros = read_macros(args.netlist, accesses)
        cycles = read_cycles(args.signoff_csv, args.design)
        masters = {}
        for master in sorted({master for _, master in macros.values()}):
            masters[master] = read_master(os.path.join(args.liberty_dir, f"{master}_{CORNER}.lib"), master)
        timer = None
        if args.timer:
            timer = read_timer(args.timer, macros.values(), args.period_ns)
    except BoundError as error:
        print(f"macro_power_bound: {error}", file=sys.stderr)
        return 1

    core_mhz = 1e3 / args.period_ns
    interferograms = 1e9 / (args.period_ns * cycles)

    # per macro
    header = ["Macro", "Master", "Reads per interferogram", "Writes per interferogram",
              "Read (pJ)", "Write (pJ)", "Bound (mW)", "Timer (mW)"]
    rows = [header]
    totals = [0.0, 0.0, 0.0, 0.0]
    for unit, (name, master) in macros.items():
        reads, writes = accesses[unit]
        read, write, leakage = masters[master]
        bound = (reads * read[0] + writes * write[0]) * interferograms * 1e-9 + leakage
        timer_text = f"{timer[name]:.3f}" if timer else "not run"
        rows.append([f"``{name}``", master, count_text(reads), count_text(writes),
                     f"{read[0]:.3f}", f"{write[0]:.3f}", f"{bound:.3f}", timer_text])
        totals[0] += reads
        totals[1] += writes
        totals[2] += bound
        totals[3] += timer[name] if timer else 0.0
    rows.append(["Total", "", count_text(totals[0]), count_text(totals[1]), "", "",
                 f"{totals[2]:.3f}", f"{totals[3]:.3f}" if timer else "not run"])

    # entries used
    entries = [["Master", "Read entry", "Write entry", "Leakage (nW)"]]
    for master, (read, write, leakage) in masters.items():
        entries.append([master,
                        f"{', '.join(read[1])} when ``{read[2]}``, {read[0]:.4f} pJ",
                        f"{', '.join(write[1])} when ``{write[2]}``, {write[0]:.4f} pJ",
                        f"{leakage * 1e6:.2f}"])

    caption = (f"SRAM macro power bound at clk_core {core_mhz:.3f} MHz ({args.period_ns:g} ns), "
               f"{interferograms:,.0f} interferograms per second at {cycles:,.0f} core cycles each")
    sources = args.accesses + (f" and {args.timer}" if args.timer else "")
    lines = [f".. Generated by scripts/macro_power_bound.py from {sources}; do not edit.", ""]
    lines += list_table(caption, rows)
    lines += list_table(f"Liberty entries of the bound ({CORNER}), energy per rising clock edge, "
                        f"conditions on the enables of that clock's own port", entries)
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
