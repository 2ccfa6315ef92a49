#!/usr/bin/env python3
"""Write the design description of a metal revision or a speed grade from
design.json.

A revision differs from the base only in the define IFP_METAL_REVISION,
which sets bits 3:0 of ID in the RTL and in the bench, and with --rtl in the
folder of the RTL files, with --tb in the folder of the bench files, and with
--test in one more bench run. A speed grade (--clk-ref-period) differs only in the
period and target of clk_ref. With --check the file on disk must equal the
one that would be written.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--revision", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", help="folder that takes the place of rtl/, for a patched copy")
    parser.add_argument("--tb", help="folder that takes the place of tb/, for a patched copy of the bench")
    parser.add_argument("--test", action="append", default=[], help="plus arguments of one more bench run")
    parser.add_argument("--clk-ref-period", type=float, help="clk_ref period of a speed grade, in ns")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    defines = dict(design.get("defines") or {})
    if defines.get("IFP_METAL_REVISION") != "0":
        sys.exit(f"design revision: {args.base} does not set IFP_METAL_REVISION to 0")
    defines["IFP_METAL_REVISION"] = str(args.revision)
    design["defines"] = defines
    if args.clk_ref_period is not None:
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "clk_ref"]
        if len(clocks) != 1:
            sys.exit(f"design revision: {args.base} does not name clk_ref once among its clocks")
        clocks[0]["period_ns"] = args.clk_ref_period
        clocks[0]["target_ns"] = args.clk_ref_period
    if args.rtl:
        design["files"] = [args.rtl.rstrip("/") + path[len("rtl"):] if path.startswith("rtl/") else path
                           for path in design["files"]]
    if args.tb:
        bench = design["bench"]
        bench["files"] = [args.tb.rstrip("/") + path[len("tb"):] if path.startswith("tb/") else path
                          for path in bench["files"]]
    for test in args.test:
        design["bench"]["plusargs"].append(test)
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                old = handle.read()
        except OSError as error:
            sys.exit(f"design revision: {error}")
        if old != text:
            sys.exit(f"design revision: {args.out} differs from {args.base} with revision {args.revision}"
                     + (f" and a clk_ref period of {args.clk_ref_period} ns" if args.clk_ref_period is not None else ""))
        print(f"design revision: {args.out} is up to date")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
