#!/usr/bin/env python3
"""Mutants of metal revision 2's logic, each planted in a copy of the patched
RTL and run against the bench's drop_accounting run in the simulator. Passes
when the run passes on the patched RTL and fails on every mutant."""
import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REGS = "ifp_ahb_regs.sv"
INGEST = "ifp_ingest.sv"
READ_STROBE = "write_strobe_next[STROBE_DROP_COUNT] = start_reg && !access_write && access_index[2:0] == INDEX_DROP_COUNT;"
LOST = "assign drop_lost = drop_event && !write_strobe[STROBE_DROP_COUNT] && drop_count == 16'hFFFF;"
STATUS = "irq_status_next = irq_status_next | {drop_lost, tile_event, drop_event};"
IRQ = "irq        <= |(irq_status_next & irq_enable_next);"

# name, file, text of the patched RTL, its replacement
MUTANTS = [
    ("no_clear_on_read", REGS, READ_STROBE, "write_strobe_next[STROBE_DROP_COUNT] = 1'b0;"),
    ("write_clears", REGS, READ_STROBE,
     "write_strobe_next[STROBE_DROP_COUNT] = start_reg && access_index[2:0] == INDEX_DROP_COUNT;"),
    ("drop_after_read_lost", REGS, "drop_count_next = {15'd0, drop_event};", "drop_count_next = '0;"),
    ("read_misses_own_cycle", REGS, "INDEX_DROP_COUNT: read_value = {16'd0, drop_count_next};",
     "INDEX_DROP_COUNT: read_value = {16'd0, drop_count};"),
    ("lost_after_read", REGS, LOST, "assign drop_lost = drop_event && drop_count == 16'hFFFF;"),
    ("lost_never_set", REGS, STATUS, "irq_status_next = irq_status_next | {1'b0, tile_event, drop_event};"),
    ("lost_no_w1c", REGS, "irq_status_next = irq_status & ~ahb_hwdata[2:0];",
     "irq_status_next = irq_status & ~{1'b0, ahb_hwdata[1:0]};"),
    ("clear_beats_lost_event", REGS, STATUS,
     "irq_status_next = irq_status_next | {drop_lost && !(write_strobe[STROBE_IRQ_STATUS] && ahb_hwdata[2]), tile_event, drop_event};"),
    ("enable_2_not_written", REGS, "write_strobe[STROBE_IRQ_ENABLE] ? ahb_hwdata[2:0] : irq_enable;",
     "write_strobe[STROBE_IRQ_ENABLE] ? {irq_enable[2], ahb_hwdata[1:0]} : irq_enable;"),
    ("irq_ignores_enable_2", REGS, IRQ, "irq        <= |(irq_status_next & {1'b1, irq_enable_next[1:0]});"),
    ("irq_without_lost", REGS, IRQ, "irq        <= |(irq_status_next[1:0] & irq_enable_next[1:0]);"),
    ("status_read_without_lost", REGS, "INDEX_IRQ_STATUS: read_value = {29'd0, irq_status_next};",
     "INDEX_IRQ_STATUS: read_value = {30'd0, irq_status_next[1:0]};"),
    ("lost_kept_by_fab_reset", REGS, "      irq_status <= '0;\n      irq_enable <= '0;",
     "      irq_status[1:0] <= '0;\n      irq_enable <= '0;"),
    ("beat_after_drop", INGEST, "assign in_ready = !hold && clk_en && !drop_event_pulse;",
     "assign in_ready = !hold && clk_en;"),
    ("valid_after_drop", INGEST, "assign valid    = in_valid && !drop_event_pulse;", "assign valid    = in_valid;"),
]


def run(name, rtl, args):
    log = args.work / f"{name}.log"
    subprocess.run(["tools/bench_run.sh", str(rtl), args.tb, "2", str(log), str(args.threads), "+test=drop_accounting"],
                   check=False)
    text = log.read_text(errors="replace") if log.exists() else ""
    if "BENCH PASS" in text:
        return "pass", ""
    failure = next((line for line in text.splitlines() if "BENCH FAIL" in line or "fail" in line.lower()), "no verdict")
    return "fail", failure.strip()[:160]


def plant(name, file, old, new, args):
    copy = args.work / name / "rtl"
    shutil.copytree(args.rtl, copy)
    path = copy / file
    text = path.read_text()
    if text.count(old) != 1:
        return name, "unplanted", f"{old!r} found {text.count(old)} times in {file}"
    path.write_text(text.replace(old, new))
    verdict, failure = run(name, copy, args)
    return name, verdict, failure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True, help="the patched RTL")
    parser.add_argument("--tb", required=True, help="the patched bench")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    verdict, failure = run("unchanged", args.rtl, args)
    if verdict != "pass":
        sys.exit(f"revision 2 mutants: FAIL, the run fails on the patched RTL: {failure}")
    print("revision 2 mutants: the run passes on the patched RTL")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda mutant: plant(*mutant, args), MUTANTS))
    failed = False
    for name, verdict, failure in results:
        if verdict == "fail":
            print(f"revision 2 mutants: {name} caught: {failure}")
        else:
            print(f"revision 2 mutants: {name} {'SURVIVES' if verdict == 'pass' else 'NOT PLANTED: ' + failure}")
            failed = True
    if failed:
        sys.exit("revision 2 mutants: FAIL")
    print(f"revision 2 mutants: PASS, {len(MUTANTS)} of {len(MUTANTS)} caught")


if __name__ == "__main__":
    main()
