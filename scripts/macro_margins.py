#!/usr/bin/env python3
"""Read margins and clock arrivals at the SRAM macros.

Reads the report file of scripts/macro_margins.tcl (one mode and corner) and
writes, for each macro clock pin, the worst read path's slack, access, setup,
uncertainty and reconvergence credit, the budget left at the period
(period - uncertainty - setup - access), the clock arrivals at the macro pin
and at the read register, derated as the timer reports them and without
derates, and the margin before skew (the derated slack with the two clock
pins at the same arrival without derates). For the macro inputs it gives the
worst setup and hold slack and the launching register's clock arrival.

Every report section must parse; anything that does not is an error.
"""
import argparse
import re
import sys

NUM = r"(-?\d+\.\d+)"
POINT = re.compile(r"^\s*" + NUM + r"\s+" + NUM + r"\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
EDGE = re.compile(r"^\s*" + NUM + r"\s+" + NUM + r"\s+clock (\S+) \((rise|fall) edge\)\s*$")
NAMED = re.compile(r"^\s*" + NUM + r"\s+" + NUM + r"\s+(clock reconvergence pessimism|clock uncertainty|"
                   r"library setup time|library hold time)\s*$")
SLACK = re.compile(r"^\s*" + NUM + r"\s+slack \((MET|VIOLATED)\)\s*$")
START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")


# The report gives four decimals, and a slack rebuilt from seven of them
# lies within 1 ps of the report's own
RECONCILE_NS = 0.001


class ReportError(Exception):
    pass


def parse_path(title, text):
    """One path of a full_clock_expanded report: its two halves, split at the
    data arrival time."""
    lines = text.splitlines()
    start = end = None
    for line in lines:
        m = START.match(line)
        if m:
            start = m.group(1)
        m = END.match(line)
        if m:
            end = m.group(1)
    if start is None or end is None:
        raise ReportError(f"{title}: no start or end point")
    launch, capture = [], []
    named = {}
    edges = []
    slack = None
    half = launch
    for line in lines:
        if "data arrival time" in line:
            half = capture
            continue
        m = EDGE.match(line)
        if m:
            edges.append(float(m.group(2)))
            continue
        m = POINT.match(line)
        if m:
            half.append((float(m.group(1)), float(m.group(2)), m.group(3), m.group(4)))
            continue
        m = NAMED.match(line)
        if m:
            named[m.group(3)] = float(m.group(1))
            continue
        m = SLACK.match(line)
        if m:
            slack = float(m.group(1))
    if slack is None or len(edges) != 2 or not launch or not capture:
        raise ReportError(f"{title}: cannot read the slack, the two clock edges and both halves of the path")
    # Each point's delay must be the step in time from the point before it
    for half in (launch, capture):
        for before, point in zip(half, half[1:]):
            if abs(point[1] - before[1] - point[0]) > 0.00015:
                raise ReportError(f"{title}: {point[2]} is {point[1]:.4f} ns after a delay of {point[0]:.4f} ns "
                                  f"from {before[1]:.4f} ns")
    return {"start": start, "end": end, "launch": launch, "capture": capture, "named": named,
            "edges": edges, "slack": slack}


def pin_time(points, pin, title):
    for _, time, name, _ in points:
        if name == pin:
            return time
    raise ReportError(f"{title}: no point at {pin}")


def read_sections(path):
    sections = {}
    title = None
    body = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("@@ "):
                if title is not None:
                    sections[title] = "".join(body)
                title = line[3:].strip()
                body = []
            else:
                body.append(line)
    if title is not None:
        sections[title] = "".join(body)
    if not sections:
        raise ReportError(f"{path}: no report section")
    return sections


def read_figures(title, text, macro, port):
    p = parse_path(title, text)
    clock_pin = f"{macro}/{port}"
    launch_at = pin_time(p["launch"], clock_pin, title)
    outputs = [pt for pt in p["launch"] if pt[2].startswith(macro + "/") and pt[2] != clock_pin]
    if not outputs:
        raise ReportError(f"{title}: no macro output on the path")
    access = outputs[0][1] - launch_at
    after = p["launch"][-1][1] - outputs[0][1]
    register_pin = p["capture"][-1][2]
    capture_at = p["capture"][-1][1] - p["edges"][1]
    setup = -p["named"].get("library setup time", float("nan"))
    uncertainty = -p["named"].get("clock uncertainty", 0.0)
    crpr = p["named"].get("clock reconvergence pessimism", 0.0)
    if setup != setup:
        raise ReportError(f"{title}: no library setup time")
    figures = {"slack": p["slack"], "access": access, "after": after, "setup": setup, "uncertainty": uncertainty,
               "crpr": crpr, "launch": launch_at - p["edges"][0], "capture": capture_at, "register": register_pin,
               "period": p["edges"][1] - p["edges"][0], "end": p["end"]}
    # The figures must give the reported slack back
    rebuilt = (figures["period"] - uncertainty - setup - access - after + crpr
               - (figures["launch"] - capture_at))
    if abs(rebuilt - p["slack"]) > RECONCILE_NS:
        raise ReportError(f"{title}: the figures give a slack of {rebuilt:.4f} ns, the report {p['slack']:.4f} ns")
    return figures


def input_figures(title, text, macro, port):
    p = parse_path(title, text)
    clock_pin = f"{macro}/{port}"
    register_clock = None
    for point in p["launch"]:
        if point[2].startswith(p["start"] + "/"):
            register_clock = point
            break
    if register_clock is None:
        raise ReportError(f"{title}: no point at the launching register {p['start']}")
    macro_at = pin_time(p["capture"], clock_pin, title) - p["edges"][1]
    return {"slack": p["slack"], "start": p["start"], "end": p["end"],
            "register": register_clock[1] - p["edges"][0], "macro": macro_at}


def text(value, digits=4):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report file of scripts/macro_margins.tcl")
    parser.add_argument("--out", required=True, help="table to write (tab-separated)")
    parser.add_argument("--rst", help="reStructuredText table to write as well")
    args = parser.parse_args()
    sections = read_sections(args.report)

    ports = sorted({tuple(t.split()[1:3]) for t in sections})
    rows = []
    for macro, port in ports:
        key = f"{macro} {port}"
        row = {"macro": macro, "port": port}
        title = f"read {key}"
        if title not in sections or f"{title} nominal" not in sections:
            raise ReportError(f"no section '{title}' or '{title} nominal'")
        if "No paths found" in sections[title]:
            # A write-only port launches no read
            for k in ("slack", "access", "after", "setup", "uncertainty", "crpr", "period", "budget", "margin_before_skew",
                      "pin", "reader", "pin_nominal", "reader_nominal"):
                row[k] = None
            row["read_end"] = "-"
        else:
            derated = read_figures(title, sections[title], macro, port)
            nominal = read_figures(f"{title} nominal", sections[f"{title} nominal"], macro, port)
            row.update({k: derated[k] for k in ("slack", "access", "after", "setup", "uncertainty", "crpr", "period")})
            row["budget"] = (derated["period"] - derated["uncertainty"] - derated["setup"] - derated["access"]
                             - derated["after"])
            row["pin"] = derated["launch"]
            row["reader"] = derated["capture"]
            row["pin_nominal"] = nominal["launch"]
            row["reader_nominal"] = nominal["capture"]
            row["margin_before_skew"] = derated["slack"] - (nominal["capture"] - nominal["launch"])
            row["read_end"] = derated["end"]
        for kind in ("input_setup", "input_hold"):
            for suffix, tag in (("", ""), (" nominal", "_nominal")):
                t = f"{kind} {key}{suffix}"
                if t not in sections:
                    raise ReportError(f"no section '{t}'")
                f = input_figures(t, sections[t], macro, port)
                if not tag:
                    row[f"{kind}_slack"] = f["slack"]
                    row[f"{kind}_start"] = f["start"]
                    row[f"{kind}_end"] = f["end"]
                if kind == "input_setup":
                    row[f"writer{tag}"] = f["register"]
                    row[f"pin_capture{tag}"] = f["macro"]
        rows.append(row)
    for title in sections:
        words = title.split()
        if words[0] not in ("read", "input_setup", "input_hold") or len(words) not in (3, 4) \
                or (len(words) == 4 and words[3] != "nominal"):
            raise ReportError(f"unknown section '{title}'")
    macros = {r["macro"] for r in rows if r["slack"] is not None}
    if len(macros) != 10:
        raise ReportError(f"read paths from {len(macros)} macros, not 10")

    columns = ["macro", "port", "slack", "access", "after", "setup", "uncertainty", "crpr", "period", "budget",
               "margin_before_skew", "pin", "reader", "pin_nominal", "reader_nominal", "writer", "pin_capture",
               "writer_nominal", "pin_capture_nominal", "input_setup_slack", "input_hold_slack",
               "read_end", "input_setup_start", "input_setup_end", "input_hold_start", "input_hold_end"]
    with open(args.out, "w") as out:
        out.write("# generated by scripts/macro_margins.py from " + args.report + "\n")
        out.write("\t".join(columns) + "\n")
        for r in rows:
            out.write("\t".join(text(r[c]) for c in columns) + "\n")
    if args.rst:
        head = ["Macro", "Access", "After", "Setup", "Slack", "Budget", "Before skew", "Pin", "Reader", "Writer",
                "Pin (nom.)", "Reader (nom.)", "Writer (nom.)", "Input setup", "Input hold"]
        keys = ["access", "after", "setup", "slack", "budget", "margin_before_skew", "pin", "reader", "writer",
                "pin_nominal", "reader_nominal", "writer_nominal", "input_setup_slack", "input_hold_slack"]
        with open(args.rst, "w") as out:
            out.write(".. generated by scripts/macro_margins.py\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - " + "\n     - ".join(head) + "\n")
            for r in rows:
                name = r["macro"].split(".")[0] + (f" {r['port']}" if r["port"] != "A_CLK" else "")
                cells = [name] + [text(r[k], 3) for k in keys]
                out.write("   * - " + "\n     - ".join(cells) + "\n")
    print(f"macro_margins: {len(rows)} clock pins of {len(macros)} macros, worst read slack "
          f"{min(r['slack'] for r in rows if r['slack'] is not None):.4f} ns, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError) as error:
        print(f"macro_margins: FAIL {error}", file=sys.stderr)
        sys.exit(1)
