#!/usr/bin/env python3
"""Puts the project's header on a hand-off view in place of the writer's own first line."""

import argparse
import sys

COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", "")}
SIGNATURE = "generated-by:"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True, help="what the view is, such as 'Abstract of ifp'")
    parser.add_argument("--commit", required=True, help="commit whose layout the view is written from")
    parser.add_argument("--changed", action="store_true", help="the layout's sources had uncommitted changes")
    parser.add_argument("raw")
    parser.add_argument("view")
    args = parser.parse_args()

    suffix = args.view[args.view.rfind("."):]
    if suffix not in COMMENTS:
        sys.exit(f"stamp_view: no comment form for {args.view}")
    opening, closing = COMMENTS[suffix]
    lines = open(args.raw).read().split("\n")

    # The writer signs its first line with its own name and build, which
    # would change the view with every tool update.
    if lines and SIGNATURE in lines[0]:
        lines = lines[1:]
    if any(SIGNATURE in line for line in lines):
        sys.exit(f"stamp_view: {args.raw} holds a second signature line")

    source = f"commit {args.commit}" + (" with uncommitted changes" if args.changed else "")
    header = [f"{opening}{args.title}, written by make views (flow/views.tcl) from the routed layout of {source}{closing}"]
    with open(args.view, "w") as out:
        out.write("\n".join(header + lines))


if __name__ == "__main__":
    main()
