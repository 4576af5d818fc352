#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from check_gating import PHYSICAL, CannotRun, netlist_of, read_netlist, say

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-vt"
LIMIT_PERCENT = 28.0
FAILED = 1
CANNOT_RUN = 2

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def flavour_counts(netlist, label):
    flavours = Counter()
    physical = 0
    others = Counter()
    for _, cell, _ in netlist.instances:
        match = STANDARD_CELL.match(cell)
        if not match:
            others[cell] += 1
        elif PHYSICAL.match(cell):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 0.0
    say(NAME, f"{label}: {total} standard cells: {flavours['L']} LVT, {flavours['SL']} SLVT, "
              f"{flavours['R']} RVT")
    say(NAME, f"{label}: {physical} tap, filler and decap cells left out of the count")
    for cell, number in sorted(others.items()):
        say(NAME, f"{label}: {number} instances of {cell} left out of the count")
    say(NAME, f"{label}: SLVT share {share:.1f}% (limit at most {LIMIT_PERCENT:.0f}%)")
    return total, flavours["SL"], others.get("hsr_eval", 0)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("--eval", type=Path, help="hsr_eval database or netlist")
    parser.add_argument("--top", type=Path, help="hsr_top database or netlist, for the top's own cells")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/vt")
    args = parser.parse_args()
    if not args.eval and not args.top:
        parser.error("give --eval, --top or both")

    try:
        results = {}
        for label, path in (("hsr_eval", args.eval), ("hsr_top", args.top)):
            if not path:
                continue
            verilog = netlist_of(path, args.work, NAME)
            say(NAME, f"reading {verilog}")
            netlist = read_netlist(verilog)
            results[label] = flavour_counts(netlist, netlist.module)
    except (CannotRun, subprocess.TimeoutExpired) as problem:
        say(NAME, str(problem))
        say(NAME, "FAIL")
        sys.exit(CANNOT_RUN)

    # Judge each level, and the whole design when both are given
    passed = True
    for label, (total, slvt, _) in results.items():
        if total == 0:
            say(NAME, f"{label}: no standard cells found")
            passed = False
        elif 100.0 * slvt > LIMIT_PERCENT * total:
            passed = False
    if "hsr_eval" in results and "hsr_top" in results:
        eval_total, eval_slvt, _ = results["hsr_eval"]
        top_total, top_slvt, partitions = results["hsr_top"]
        total = partitions * eval_total + top_total
        slvt = partitions * eval_slvt + top_slvt
        share = 100.0 * slvt / total if total else 0.0
        say(NAME, f"design: {partitions} partitions and the top, {total} standard cells, {slvt} SLVT, "
                  f"share {share:.1f}%")
        if partitions == 0 or 100.0 * slvt > LIMIT_PERCENT * total:
            passed = False
    if not passed:
        say(NAME, "FAIL")
        sys.exit(FAILED)
    say(NAME, "PASS")


if __name__ == "__main__":
    main()
