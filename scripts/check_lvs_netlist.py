#!/usr/bin/env python3
"""Compare the LVS netlist with the layout it was written from."""

import argparse
import collections
import re
import sys


def def_masters(path):
    """Count the masters of the DEF's components."""
    found = collections.Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(2)] += 1
    return found


def verilog_instances(path):
    """Yield (master, name, connections text) for each instance of the netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            yield match.group(1), match.group(2), match.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    print(f"lvs-netlist: {args.netlist} against {args.def_file}")
    layout = def_masters(args.def_file)
    netlist = collections.Counter()
    unsupplied = []
    for master, name, connections in verilog_instances(args.netlist):
        netlist[master] += 1
        if ".VDD(VDD)" not in connections or ".VSS(VSS)" not in connections:
            unsupplied.append(name)

    # Compare the instance count of every master
    failed = 0
    for master in sorted(set(layout) | set(netlist)):
        if layout[master] != netlist[master]:
            print(f"lvs-netlist: {master} has {layout[master]} instances in the layout and {netlist[master]} in the netlist")
            failed += 1
    if unsupplied:
        print(f"lvs-netlist: {len(unsupplied)} instances without both supply pins, first {unsupplied[0]}")
        failed += 1

    physical = sum(count for master, count in netlist.items() if re.match(r"(TAPCELL|FILLER|DECAP)", master))
    print(f"lvs-netlist: {sum(netlist.values())} instances ({physical} taps, fill and decaps) against "
          f"{sum(layout.values())} components")
    if failed:
        print("lvs-netlist: FAIL")
        return 1
    print("lvs-netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
