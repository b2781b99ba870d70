#!/usr/bin/env python3
"""Supply feed points on the top straps, as the chip's bumps would give them."""

import argparse
import re
import sys


def straps(path, layer, vertical):
    """Yield (net, position, start, end) in um for each strap of the layer in one direction."""
    net = None
    inside = False
    units = 1000
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return
            elif inside:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                wire = re.search(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if not wire:
                    continue
                x0, y0 = int(wire.group(2)) / units, int(wire.group(3)) / units
                if vertical and wire.group(4) in ("*", wire.group(2)) and wire.group(5) != "*":
                    yield (net, x0, *sorted((y0, int(wire.group(5)) / units)))
                elif not vertical and wire.group(5) in ("*", wire.group(3)) and wire.group(4) != "*":
                    yield (net, y0, *sorted((x0, int(wire.group(4)) / units)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--layer", default="M9", help="vertical top straps that take the bumps")
    parser.add_argument("--below", default="M8", help="horizontal straps under them")
    parser.add_argument("--pad", type=float, default=8.0, help="length of strap under a bump, in um")
    parser.add_argument("--width", type=float, default=1.6, help="side of one feed point, in um")
    args = parser.parse_args()

    columns = {}
    for net, x, y0, y1 in straps(args.def_file, args.layer, True):
        columns.setdefault(net, []).append((x, y0, y1))
    rows = {}
    for net, y, x0, x1 in straps(args.def_file, args.below, False):
        rows.setdefault(net, []).append(y)
    if not columns or set(columns) != set(rows):
        print(f"power-sources: need {args.layer} and {args.below} straps of every net in {args.def_file}", file=sys.stderr)
        return 1

    # Centre a bump on every other crossing of each rail's own straps
    # Every other column and every other row, staggered between columns
    # and between the rails, give each rail a checkerboard at twice the
    # strap pitch. Centring on the rail's own crossings puts both rails at
    # the same distance from the vias that take the current down.
    for rail, net in enumerate(sorted(columns)):
        lines = sorted(columns[net])
        levels = sorted(set(rows[net]))
        points = []
        for index, (x, y0, y1) in enumerate(lines):
            if index % 2:
                continue
            for level, y in enumerate(levels):
                if (level + index // 2 + rail) % 2:
                    continue
                for offset in (-args.pad / 2, 0.0, args.pad / 2):
                    # Keep each feed point whole on the strap
                    at = min(max(y + offset, y0 + args.width / 2), y1 - args.width / 2)
                    points.append(f'["{args.layer}", {x:.3f}, {at:.3f}]')
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")
        print(f"power-sources: {net} has {len(points) // 3} bumps on {len(lines)} straps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
