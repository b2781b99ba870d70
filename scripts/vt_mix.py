#!/usr/bin/env python3
"""Vt mix of netlists and placed layouts."""

import argparse
import re
import sys

SLVT_LIMIT = 28.0
RVT_FLOOR = 30.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_of_def(path):
    """Yield the master of every component of a DEF file."""
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    yield match.group(1)


def masters_of_verilog(path):
    """Yield the master of every kit cell instance of a Verilog netlist."""
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
            if match:
                yield match.group(1)


def count(path):
    masters = masters_of_def(path) if path.endswith(".def") else masters_of_verilog(path)
    counts = dict.fromkeys(FLAVORS, 0)
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) and layouts (.def), in flow order")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    parser.add_argument("--rvt", type=float, default=RVT_FLOOR, help="smallest RVT share in percent, at the last stage")
    args = parser.parse_args()

    print(f"vt-mix: SLVT share of logic cells, taps and fill aside, limit {args.limit:.0f}%; "
          f"RVT share at the last stage at least {args.rvt:.0f}%")
    print(f"vt-mix: {'stage':<24} {'cells':>7} {'RVT %':>6} {'LVT %':>6} {'SLVT %':>6}")
    failed = []
    for path in args.files:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"vt-mix: {path}: no kit cells found")
            failed.append(path)
            continue
        share = {flavor: 100.0 * number / total for flavor, number in counts.items()}
        stage = path.rsplit("/", 1)[-1]
        verdict = "" if share["SL"] <= args.limit else "  over the limit"
        if path == args.files[-1] and share["R"] < args.rvt:
            verdict += "  too little RVT"
        print(f"vt-mix: {stage:<24} {total:>7} {share['R']:>6.1f} {share['L']:>6.1f} {share['SL']:>6.1f}{verdict}")
        if verdict:
            failed.append(path)
    if failed:
        print(f"vt-mix: FAIL at {len(failed)} of {len(args.files)} stages")
        return 1
    print(f"vt-mix: PASS at all {len(args.files)} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
