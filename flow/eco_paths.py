#!/usr/bin/env python3
"""Table of the change's endpoint slacks before and after, from the reports
of flow/eco_paths.tcl; fails on a negative slack after the change or on a
report that is missing or cannot be read."""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+(-?\d+\.\d+) from (\S+)$")


def read(path):
    rows = {}
    extra = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("mode "):
        sys.exit(f"eco paths: FAIL {path} has no header")
    for line in lines[1:]:
        match = LINE.match(line)
        if match:
            rows[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
        elif "clock arrival" in line:
            extra.append(line)
        else:
            sys.exit(f"eco paths: FAIL unread line in {path}: {line}")
    return rows, extra


def main():
    folder = Path(sys.argv[1])
    failed = False
    for mode in ("full", "low", "shift"):
        for corner in ("slow", "fast"):
            after_path = folder / f"after_{mode}_{corner}.txt"
            before_path = folder / f"before_{mode}_{corner}.txt"
            if not after_path.exists() or not before_path.exists():
                sys.exit(f"eco paths: FAIL missing report for {mode} {corner}")
            after, extra = read(after_path)
            before, _ = read(before_path)
            for (name, check), (slack, start) in sorted(after.items()):
                old = before.get((name, check))
                old_text = f"{old[0]:8.3f}" if old else "     new"
                flag = ""
                if slack < 0:
                    flag = "  FAIL"
                    failed = True
                print(f"eco paths: {mode:5} {corner:4} {name:16} {check:5} before {old_text} after {slack:8.3f} from {start}{flag}")
            for line in extra:
                print(f"eco paths: {mode:5} {corner:4} {line}")
    if failed:
        sys.exit("eco paths: FAIL")
    print("eco paths: PASS, every endpoint of the change has positive slack")


if __name__ == "__main__":
    main()
