#!/usr/bin/env python3
# Scan chain report reader for the shift simulation

import argparse
import re
import sys
from pathlib import Path

CHAINS = 12
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)


def read_chains(path):
    flops = {}
    inverting = {}
    lockups = {}
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 6 or words[0] != "chain" or words[2] != "position":
            sys.exit(f"scan-sim: FAIL: {path}:{number}: unreadable line: {line}")
        chain = int(words[1])
        kind = words[4]
        if kind == "flop":
            flops[chain] = flops.get(chain, 0) + 1
            if words[-1] == "inverting":
                inverting[chain] = inverting.get(chain, 0) + 1
            names.append(words[5].replace("\\", ""))
        elif kind == "lockup":
            lockups[chain] = lockups.get(chain, 0) + 1
        else:
            sys.exit(f"scan-sim: FAIL: {path}:{number}: unknown element {kind}")
    return flops, inverting, lockups, names


def cell_models(netlist_text, model_directory):
    # Split the kit's files into modules and primitives, keep one of each
    blocks = {}
    for path in sorted(Path(model_directory).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            blocks.setdefault(match.group(2), match.group(0))

    # Copy each cell in use, renamed to its threshold voltage flavor
    used = sorted(set(CELL.findall(netlist_text)))
    text = ["`timescale 1ns/10ps"]
    text += [block for name, block in blocks.items() if block.lstrip().startswith("primitive")]
    missing = []
    for base, flavor in used:
        source = blocks.get(f"{base}_ASAP7_75t_R")
        if source is None:
            missing.append(f"{base}_ASAP7_75t_{flavor}")
            continue
        text.append(source.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavor}", 1))
    return "\n\n".join(text) + "\n", len(used), missing


def main():
    parser = argparse.ArgumentParser(description="Check the scan chain report and prepare the shift simulation.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch step")
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the plusargs and the cell models")
    arguments = parser.parse_args()
    for path in (arguments.chains, arguments.netlist, arguments.cells):
        if not Path(path).exists():
            sys.exit(f"scan-sim: FAIL: {path} does not exist")

    print(f"scan-sim: reading {arguments.chains}")
    flops, inverting, lockups, names = read_chains(arguments.chains)
    if sorted(flops) != list(range(CHAINS)):
        sys.exit(f"scan-sim: FAIL: chains {sorted(flops)} listed, {CHAINS} expected")
    for chain in range(CHAINS):
        parity = "inverting" if inverting.get(chain, 0) % 2 else "not inverting"
        print(f"scan-sim: chain {chain}: {flops[chain]} flops, {lockups.get(chain, 0)} lockup latches, {parity}")
    spread = max(flops.values()) - min(flops.values())
    print(f"scan-sim: {sum(flops.values())} flops, lengths {min(flops.values())} to {max(flops.values())}")
    if spread > 1:
        sys.exit(f"scan-sim: FAIL: chain lengths differ by {spread} flops, at most 1 allowed")

    # Find every listed flop in the netlist
    print(f"scan-sim: reading {arguments.netlist}")
    netlist = Path(arguments.netlist).read_text()
    instances = set(re.findall(r"^\s*\w+\s+\\(\S+)\s", netlist, re.M))
    instances |= set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s*\(", netlist, re.M))
    absent = [name for name in names if name not in instances]
    if absent:
        sys.exit(f"scan-sim: FAIL: {len(absent)} listed flops are not in the netlist, first {absent[0]}")

    # Write the plusargs and the cell models
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    plusargs = []
    for chain in range(CHAINS):
        plusargs.append(f"+length{chain}={flops[chain]}")
        plusargs.append(f"+invert{chain}={inverting.get(chain, 0) % 2}")
    (out / "chains.f").write_text("\n".join(plusargs) + "\n")
    models, count, missing = cell_models(netlist, arguments.cells)
    if missing:
        sys.exit(f"scan-sim: FAIL: no kit model for {', '.join(missing)}")
    (out / "cells.v").write_text(models)
    print(f"scan-sim: wrote {out / 'chains.f'} and models of {count} cells in {out / 'cells.v'}")


if __name__ == "__main__":
    main()
