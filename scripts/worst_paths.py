#!/usr/bin/env python3
"""Worst setup and hold paths of every mode and corner from the sign-off timing reports."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

MODES = ("full", "low", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")

REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|hold|split|max_cap|wire)\d+$")
HOLD_PAD = re.compile(r"^hold\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
REPEATER = re.compile(r"^sg13g2_buf_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
LARGE_SLEW_NS = 0.3
LEAST_SHARE = 0.25

# Columns are found by the right edge of each number under the header
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
PIN_ROW = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
EDGE_ROW = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_ROW = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "setup",
    "clock gating hold time": "hold",
}
OTHER_ROWS = {
    "clock source latency",
    "clock network delay (ideal)",
    "clock network delay (propagated)",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "max_delay",
    "min_delay",
    "data arrival time",
    "data required time",
    "time borrowed from endpoint",
    "time given to startpoint",
    "slack (MET)",
    "slack (VIOLATED)",
}
EXTERNAL_ROW = re.compile(r"^(?:[\^v] )?(input|output) external delay$")
TIME_TOLERANCE_NS = 0.0002
SLACK_TOLERANCE_NS = 0.0006
SLACK_KINDS = {
    "setup": "setup",
    "latch setup": "setup",
    "output setup": "setup",
    "recovery": "recovery",
    "hold": "hold",
    "latch hold": "hold",
    "output hold": "hold",
    "removal": "removal",
}

CLASS_RULES = f"""\
The rows of each table are the worst endpoints of each check by the slacks in
sta.tsv, because setup.rpt and hold.rpt hold only a few paths per path group.
Setup rows include clock gating, latch and output checks and flag a path
under max_delay, and recovery is ranked apart from setup (hold, min_delay and
removal likewise). Each row's figures come from that endpoint's path in the
report. Where the report lacks the path the command fails, or with --partial
it lists the row without figures.

Figures (ns) of one path:

  Launch    time at the launching register's clock pin less the launch edge
            (for an input port, the time ahead of its external delay)
  Capture   time at the endpoint's clock pin less the capture edge
  Skew      Capture less Launch
  Cells     cells with an output in the data path, the launching register or
            macro included, from the launch point to the endpoint pin
  Repair    those of the cells named rebuffer*, load_slew*, fanout*, hold*,
            split*, max_cap* or wire*
  SRAM      delay of RM_IHPSG13_* cells in the data path, plus the library
            check time where the endpoint pin is on such a macro

Paths under max_delay or min_delay ignore clock latency and show a dash.

The class compares four shares of P, the data path delay plus the absolute
library check time:

  macro access  the SRAM figure
  wire          repair cells other than hold*, other buffers (sg13g2_buf_*),
                and every other cell with an input or output slew of
                {LARGE_SLEW_NS} ns or more
  logic depth   all other cells except hold padding (hold*, sg13g2_dlygate*)
                and the launching register's own clock-to-output
  clock skew    the skew that works against the check after the clock
                reconvergence pessimism row (launch less capture for setup,
                capture less launch for hold), or 0 where it helps

For hold and removal a longer data path only adds margin, so only the SRAM
check time at the endpoint and clock skew are counted. The largest share
gives the class and is shown beside it. Where no share reaches
{LEAST_SHARE:.0%} the class is none, which is typical of a register that
feeds the next one directly on a balanced clock.

The command fails when a report or sta.tsv is missing, holds no path or a
line that it does not recognize, when the times of a path do not add up,
when a ranked path is not in the report (without --partial), or when a
mode or corner asked for has no reports."""


class ReportError(Exception):
    pass


@dataclass
class Row:
    number: int
    text: str
    fanout: int | None
    cap: float | None
    slew: float | None
    delay: float | None
    time: float | None
    description: str
    pin: str | None = None
    cell: str | None = None

    @property
    def instance(self):
        if self.pin is None or "/" not in self.pin:
            return None
        return self.pin.rsplit("/", 1)[0]


@dataclass
class TimingPath:
    report: Path
    number: int
    lines: list
    startpoint: str
    endpoint: str
    start_note: str
    end_note: str
    group: str
    path_type: str
    launch_rows: list = field(default_factory=list)
    capture_rows: list = field(default_factory=list)
    slack: float = 0.0
    arrival: float = 0.0
    kind: str = ""
    flag: str = ""
    check: float = 0.0
    launch: float | None = None
    capture: float | None = None
    pessimism: float = 0.0
    data_rows: list = field(default_factory=list)
    header: int = 0
    launch_index: int = 0
    capture_index: int | None = None

    def where(self, row=None):
        return f"{self.report}:{row.number if row else self.number}"


def columns(header, where):
    ends = []
    for name in COLUMNS:
        position = header.find(name)
        if position < 0:
            raise ReportError(f"{where}: column {name} missing from the header")
        ends.append(position + len(name))
    if "Description" not in header:
        raise ReportError(f"{where}: column Description missing from the header")
    return ends


def parse_row(text, number, ends, report):
    values = dict.fromkeys(COLUMNS)
    position = 0
    for match in re.finditer(r"\S+", text):
        if not re.fullmatch(r"-?\d+(\.\d+)?", match.group()):
            position = match.start()
            break
        nearest = min(range(len(ends)), key=lambda index: abs(ends[index] - match.end()))
        if values[COLUMNS[nearest]] is not None:
            raise ReportError(f"{report}:{number}: two numbers under {COLUMNS[nearest]}: {text!r}")
        values[COLUMNS[nearest]] = match.group()
    else:
        raise ReportError(f"{report}:{number}: row without a description: {text!r}")
    description = text[position:].strip()
    row = Row(
        number,
        text,
        int(values["Fanout"]) if values["Fanout"] else None,
        float(values["Cap"]) if values["Cap"] else None,
        float(values["Slew"]) if values["Slew"] else None,
        float(values["Delay"]) if values["Delay"] else None,
        float(values["Time"]) if values["Time"] else None,
        description,
    )
    pin = PIN_ROW.match(description)
    if pin:
        row.pin, row.cell = pin.group(2), pin.group(3)
    elif not (
        EDGE_ROW.match(description)
        or EXTERNAL_ROW.match(description)
        or description in CHECK_ROW
        or description in OTHER_ROWS
    ):
        raise ReportError(f"{report}:{number}: unknown row: {text!r}")
    if row.time is None:
        raise ReportError(f"{report}:{number}: row without a time: {text!r}")
    return row


def check_times(rows, report):
    previous = 0.0
    for row in rows:
        expected = previous + (row.delay or 0.0)
        if abs(row.time - expected) > TIME_TOLERANCE_NS:
            raise ReportError(f"{report}:{row.number}: time {row.time} does not follow from {previous} and the delay")
        previous = row.time


def take(lines, index, prefix, report):
    if index >= len(lines) or not lines[index].startswith(prefix):
        found = lines[index] if index < len(lines) else "end of file"
        raise ReportError(f"{report}:{index + 1}: expected {prefix!r}, found {found!r}")
    return lines[index][len(prefix):].strip()


def name_and_note(lines, index, prefix, report):
    text = take(lines, index, prefix, report)
    index += 1
    name, _, note = text.partition(" ")
    if not note and index < len(lines) and lines[index].startswith(" ") and lines[index].strip().startswith("("):
        note = lines[index].strip()
        index += 1
    if not name or not note:
        raise ReportError(f"{report}:{index}: {prefix} without a name and a note")
    return name, note.strip("()"), index


def parse_path(lines, index, report):
    first = index
    startpoint, start_note, index = name_and_note(lines, index, "Startpoint:", report)
    endpoint, end_note, index = name_and_note(lines, index, "Endpoint:", report)
    group = take(lines, index, "Path Group:", report)
    path_type = take(lines, index + 1, "Path Type:", report)
    index += 2
    if lines[index].strip():
        raise ReportError(f"{report}:{index + 1}: expected a blank line")
    take(lines, index + 1, "Fanout", report)
    ends = columns(lines[index + 1], f"{report}:{index + 2}")
    take(lines, index + 2, "-----", report)
    index += 3
    path = TimingPath(report, first + 1, [], startpoint, endpoint, start_note, end_note, group, path_type)
    path.header = index - first

    # Launch half
    while True:
        if index >= len(lines) or not lines[index].strip():
            raise ReportError(f"{report}:{index + 1}: path ends before its data arrival time")
        row = parse_row(lines[index], index + 1, ends, report)
        path.launch_rows.append(row)
        index += 1
        if row.description == "data arrival time":
            break
    index += 1

    # Capture half
    while True:
        if index >= len(lines) or not lines[index].strip() or lines[index].startswith("-----"):
            raise ReportError(f"{report}:{index + 1}: path ends before its data required time")
        row = parse_row(lines[index], index + 1, ends, report)
        path.capture_rows.append(row)
        index += 1
        if row.description == "data required time":
            break

    # Summary
    take(lines, index, "-----", report)
    required = parse_row(lines[index + 1], index + 2, ends, report)
    arrival = parse_row(lines[index + 2], index + 3, ends, report)
    take(lines, index + 3, "-----", report)
    slack = parse_row(lines[index + 4], index + 5, ends, report)
    if (required.description, arrival.description) != ("data required time", "data arrival time"):
        raise ReportError(f"{report}:{index + 2}: summary lines out of order")
    if not slack.description.startswith("slack ("):
        raise ReportError(f"{report}:{index + 5}: expected the slack line, found {slack.text!r}")
    index += 5
    path.lines = lines[first:index]
    path.slack = slack.time
    path.arrival = path.launch_rows[-1].time
    for row in path.launch_rows[:-1] + path.capture_rows[:-1]:
        if row.description in ("data arrival time", "data required time"):
            raise ReportError(f"{report}:{row.number}: {row.description} in the middle of a path")
    check_times(path.launch_rows, report)
    check_times(path.capture_rows, report)
    sign = -1.0 if path_type == "max" else 1.0
    if abs(abs(arrival.time) - path.arrival) > TIME_TOLERANCE_NS:
        raise ReportError(f"{report}:{index - 2}: arrival time differs from the path's")
    if abs(required.time - path.capture_rows[-1].time) > TIME_TOLERANCE_NS:
        raise ReportError(f"{report}:{index - 3}: required time differs from the path's")
    if abs(sign * (path.arrival - required.time) - path.slack) > 2 * TIME_TOLERANCE_NS:
        raise ReportError(f"{report}:{index}: slack does not equal required less arrival")
    analyse(path)
    return path, index


def analyse(path):
    where = path.where()
    rows = path.launch_rows

    # Check kind
    checks = [CHECK_ROW[row.description] for row in path.capture_rows if row.description in CHECK_ROW]
    exceptions = [row.description for row in path.capture_rows if row.description in ("max_delay", "min_delay")]
    external_end = [row for row in path.capture_rows if row.description == "output external delay"]
    if not checks and len(external_end) == 1 and exceptions and "internal path endpoint" in path.end_note:
        # A maximum or minimum delay to a pin without a timing check: the
        # timer closes it with an external delay, and no library check applies
        if path.path_type not in ("max", "min"):
            raise ReportError(f"{where}: path type {path.path_type} at an internal path endpoint")
        path.check = 0.0
        path.kind = "setup" if path.path_type == "max" else "hold"
    elif (not checks and path.path_type == "max" and "level-sensitive latch" in path.end_note
          and sum(row.description == "time borrowed from endpoint" for row in path.capture_rows) == 1):
        # Setup at a latch's closing edge: the timer gives the time borrowed
        # in place of a library check
        path.check = 0.0
        path.kind = "setup"
    else:
        if len(checks) != 1:
            raise ReportError(f"{where}: expected one library check line, found {len(checks)}")
        path.check = next(row.delay for row in path.capture_rows if row.description in CHECK_ROW)
        expected = ("setup", "recovery") if path.path_type == "max" else ("hold", "removal")
        if path.path_type not in ("max", "min") or checks[0] not in expected:
            raise ReportError(f"{where}: {checks[0]} check in a path of type {path.path_type}")
        path.kind = checks[0]
    if exceptions:
        path.flag = exceptions[0]
    elif "clock gating" in path.end_note:
        path.flag = "clock gating"

    # Launch point
    edges = [row for row in rows if EDGE_ROW.match(row.description)]
    launch_edge = edges[0].time if edges else 0.0
    external = [index for index, row in enumerate(rows) if EXTERNAL_ROW.match(row.description)]
    if "input port" in path.start_note:
        if len(external) != 1:
            raise ReportError(f"{where}: input port startpoint without one external delay line")
        path.launch_index = external[0]
        if edges:
            path.launch = rows[external[0] - 1].time - launch_edge
    else:
        found = [index for index, row in enumerate(rows) if row.instance == path.startpoint]
        if not found:
            raise ReportError(f"{where}: no clock pin of startpoint {path.startpoint}")
        path.launch_index = found[0]
        if edges:
            path.launch = rows[found[0]].time - launch_edge
    path.data_rows = rows[path.launch_index + 1:-1]

    # Endpoint pin
    end_row = path.data_rows[-1] if path.data_rows else None
    if end_row is None or end_row.pin is None:
        raise ReportError(f"{where}: data path does not end at a pin")
    if end_row.instance != path.endpoint and end_row.pin != path.endpoint:
        raise ReportError(f"{where}: data path ends at {end_row.pin}, not at {path.endpoint}")

    # Capture point
    capture_edges = [row for row in path.capture_rows if EDGE_ROW.match(row.description)]
    if capture_edges:
        pins = [index for index, row in enumerate(path.capture_rows) if row.pin is not None]
        output = [index for index, row in enumerate(path.capture_rows) if EXTERNAL_ROW.match(row.description)]
        if output:
            path.capture_index = output[0] - 1
        elif pins and path.capture_rows[pins[-1]].instance == path.endpoint:
            path.capture_index = pins[-1]
        else:
            raise ReportError(f"{where}: no clock pin of endpoint {path.endpoint} in the capture half")
        # Without clock expansion the clock pin row follows uncertainty and pessimism
        margins = sum(
            row.delay or 0.0
            for row in path.capture_rows[:path.capture_index]
            if row.description in ("clock uncertainty", "clock reconvergence pessimism")
        )
        path.capture = path.capture_rows[path.capture_index].time - capture_edges[0].time - margins
    elif not exceptions:
        raise ReportError(f"{where}: capture half has neither a clock edge nor a path delay exception")
    path.pessimism = sum(row.delay or 0.0 for row in path.capture_rows if row.description == "clock reconvergence pessimism")


def leaf(instance):
    return instance.rsplit(".", 1)[-1] if instance else ""


@dataclass
class Figures:
    cells: int
    repair: int
    largest: Row | None
    sram: float
    shares: dict

    @property
    def kind(self):
        kind = max(self.shares, key=self.shares.get)
        return kind if self.shares[kind] >= LEAST_SHARE else "none"


def figures(path):
    stages = [row for row in path.data_rows if row.pin and row.fanout is not None and row.cell not in ("in", "out")]
    data_delay = sum(row.delay or 0.0 for row in path.data_rows)
    end_row = path.data_rows[-1]
    sram = sum(row.delay for row in stages if MACRO.match(row.cell))
    if MACRO.match(end_row.cell or ""):
        sram += abs(path.check)

    # Shares of the data path and the check
    wire = logic = 0.0
    previous_slew = 0.0
    for row in path.data_rows:
        name = leaf(row.instance)
        slow = max(row.slew or 0.0, previous_slew) >= LARGE_SLEW_NS
        previous_slew = row.slew or 0.0
        if not any(row is stage for stage in stages):
            continue
        if MACRO.match(row.cell) or HOLD_PAD.match(name) or DELAY_CELL.match(row.cell):
            continue
        if REPAIR.match(name) or REPEATER.match(row.cell) or slow:
            wire += row.delay
        elif row.instance != path.startpoint:
            logic += row.delay
    skew = 0.0
    if path.launch is not None and path.capture is not None:
        against = path.capture + path.pessimism - path.launch
        skew = max(0.0, -against if path.path_type == "max" else against)
    total = data_delay + abs(path.check)
    if total <= 0:
        raise ReportError(f"{path.where()}: data path and check add up to {total} ns")

    # A longer data path only adds hold margin
    macro = sram
    if path.path_type == "min":
        macro = abs(path.check) if MACRO.match(end_row.cell or "") else 0.0
        wire = logic = 0.0
    shares = {
        "macro access": macro / total,
        "wire": wire / total,
        "logic depth": logic / total,
        "clock skew": skew / total,
    }
    repair = sum(1 for row in stages if REPAIR.match(leaf(row.instance)))
    largest = max(stages, key=lambda row: row.delay) if stages else None
    return Figures(len(stages), repair, largest, sram, shares)


def read_report(report, path_type):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    lines = report.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith("[WARNING") or line.startswith("[INFO"):
            index += 1
        elif line.startswith("Startpoint:"):
            path, index = parse_path(lines, index, report)
            paths.append(path)
        elif line == "Time Borrowing Information" and paths and "level-sensitive latch" in paths[-1].end_note:
            # The latch path's borrowing summary: a rule, rows of a label and
            # a figure, and rules, up to the next blank line
            index += 1
            while index < len(lines) and lines[index].strip():
                if not re.fullmatch(r"-+|\S.*?\s+-?\d+\.\d+", lines[index]):
                    raise ReportError(f"{report}:{index + 1}: unexpected line in time borrowing {lines[index]!r}")
                index += 1
        else:
            raise ReportError(f"{report}:{index + 1}: unexpected line {line!r}")
    if not paths:
        raise ReportError(f"{report}: holds no path")
    for path in paths:
        if path.path_type != path_type:
            raise ReportError(f"{path.where()}: path of type {path.path_type} in a {path_type} report")
    return paths


@dataclass
class Endpoint:
    kind: str
    slack: float
    endpoint: str
    startpoint: str


def read_slacks(facts):
    """Slack of every timed endpoint, which the path reports list only per group."""
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    found = {kind: [] for kind in ("setup", "recovery", "hold", "removal")}
    with open(facts) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in SLACK_KINDS:
                raise ReportError(f"{facts}:{number}: unknown slack line {line.strip()!r}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{facts}:{number}: slack {fields[4]!r} is not a number") from None
            kind = SLACK_KINDS[fields[2]]
            if (fields[1] == "max") != (kind in ("setup", "recovery")):
                raise ReportError(f"{facts}:{number}: {fields[2]} check under {fields[1]}")
            found[kind].append(Endpoint(kind, slack, fields[5], fields[6]))
    for kind in ("setup", "hold"):
        if not found[kind]:
            raise ReportError(f"{facts}: no {kind} slack")
    return found


def match(paths, endpoint):
    for path in paths:
        if path.kind != endpoint.kind or path.data_rows[-1].pin != endpoint.endpoint:
            continue
        if abs(path.slack - endpoint.slack) <= SLACK_TOLERANCE_NS:
            return path
    return None


def table_rows(slacks, setup, hold, count, asynchronous, partial, folder):
    rows = []
    for paths, kind, how_many in (
        (setup, "setup", count),
        (setup, "recovery", asynchronous),
        (hold, "hold", count),
        (hold, "removal", asynchronous),
    ):
        reported = sorted((path for path in paths if path.kind == kind), key=lambda path: path.slack)
        ranked = sorted(slacks[kind], key=lambda endpoint: endpoint.slack)
        if reported and ranked and reported[0].slack < ranked[0].slack - SLACK_TOLERANCE_NS:
            raise ReportError(f"{folder}: the report's worst {kind} slack {reported[0].slack} is below sta.tsv's {ranked[0].slack}")
        for rank, endpoint in enumerate(ranked[:how_many], 1):
            path = match(paths, endpoint)
            if path is None:
                message = f"{folder}: {kind} path to {endpoint.endpoint} (slack {endpoint.slack:.4f}) is not in the report"
                if not partial:
                    raise ReportError(message + "; --partial lists it without figures")
                print(f"worst_paths: warning: {message}", file=sys.stderr)
            rows.append((f"{kind} {rank}", endpoint, path))
    return rows


def literal(text):
    return f"``{text}``"


def number(value):
    return "-" if value is None else f"{value:.3f}"


def pin_owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def rst_table(title, rows):
    out = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    header = (
        "Check", "Startpoint", "Endpoint", "Slack (ns)", "Arrival (ns)", "Launch (ns)", "Capture (ns)",
        "Skew (ns)", "Cells", "Repair", "Largest cell delay (ns)", "SRAM (ns)", "Class",
    )
    out += [("   * - " if index == 0 else "     - ") + name for index, name in enumerate(header)]
    missing = False
    for label, endpoint, path in rows:
        if path is None:
            missing = True
            cells = (label, literal(pin_owner(endpoint.startpoint)), literal(pin_owner(endpoint.endpoint)), number(endpoint.slack))
            cells += ("-",) * 8 + ("not in the report",)
            out += [("   * - " if index == 0 else "     - ") + text for index, text in enumerate(cells)]
            continue
        data = figures(path)
        kind = f"{label} ({path.flag})" if path.flag else label
        skew = None if path.launch is None or path.capture is None else path.capture - path.launch
        largest = "-"
        if data.largest:
            largest = f"{data.largest.delay:.3f} {literal(data.largest.instance)} ({data.largest.cell})"
        cells = (
            kind,
            literal(path.startpoint),
            literal(path.endpoint),
            number(path.slack),
            number(path.arrival),
            number(path.launch),
            number(path.capture),
            number(skew),
            str(data.cells),
            str(data.repair),
            largest,
            number(data.sram),
            data.kind if data.kind == "none" else f"{data.kind} ({data.shares[data.kind]:.0%})",
        )
        out += [("   * - " if index == 0 else "     - ") + text for index, text in enumerate(cells)]
    out.append("")
    if missing:
        out += ["Rows marked not in the report come from the endpoint slacks in sta.tsv, because", "the path report does not show their paths.", ""]
    return out


def excerpt(path, limit):
    """Header, data path and check lines of one path, without the clock networks."""
    out = path.lines[:path.header]
    if path.launch_index > 0:
        out.append("   ...")
    launch = [row.text for row in path.launch_rows[path.launch_index:]]
    if limit and len(launch) > limit:
        left = len(launch) - limit
        launch = launch[:limit // 2] + [f"   ... {left} rows left out"] + launch[-(limit - limit // 2):]
    out += launch + [""]
    if path.capture_index:
        out.append("   ...")
    out += [row.text for row in path.capture_rows[path.capture_index or 0:]]
    return out + path.lines[-5:]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog=CLASS_RULES,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("folder", type=Path, help="sign-off output folder with timing/MODE/CORNER/ inside")
    parser.add_argument("--modes", default=",".join(MODES), help="comma-separated modes that must be present")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated corners that must be present")
    parser.add_argument("--count", type=int, default=3, help="setup and hold paths per table")
    parser.add_argument("--async-count", type=int, default=1, help="recovery and removal paths per table")
    parser.add_argument("--partial", action="store_true", help="list a ranked path that the report lacks, without figures, instead of failing")
    parser.add_argument("--excerpt", action="store_true", help="add the report lines of the worst setup and hold path below each table")
    parser.add_argument("--excerpt-rows", type=int, default=12, help="data path rows kept in an excerpt, 0 for all")
    arguments = parser.parse_args()

    try:
        timing = arguments.folder / "timing"
        if not timing.is_dir():
            raise ReportError(f"{timing}: missing")
        output = []
        for mode in arguments.modes.split(","):
            for corner in arguments.corners.split(","):
                folder = timing / mode / corner
                if not folder.is_dir():
                    raise ReportError(f"{folder}: no reports for mode {mode} at corner {corner}")
                setup = read_report(folder / "setup.rpt", "max")
                hold = read_report(folder / "hold.rpt", "min")
                slacks = read_slacks(folder / "sta.tsv")
                rows = table_rows(slacks, setup, hold, arguments.count, arguments.async_count, arguments.partial, folder)
                output += rst_table(f"{mode}, {corner}", rows)
                if arguments.excerpt:
                    for kind in ("setup", "hold"):
                        path = next(path for label, endpoint, path in rows if label == f"{kind} 1")
                        if path is None:
                            continue
                        output += [f"Worst {kind} path ({mode}, {corner})::", ""]
                        output += ["   " + line if line else "" for line in excerpt(path, arguments.excerpt_rows)]
                        output.append("")
    except ReportError as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
