#!/usr/bin/env python3
"""Supply feed points on the top straps, as the chip's bumps would give them."""

import argparse
import re
import sys


def straps(path, layer):
    """Yield (net, x, y0, y1) in um for each vertical strap on the layer."""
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
                if wire and wire.group(4) in ("*", wire.group(2)) and wire.group(5) != "*":
                    x = int(wire.group(2)) / units
                    y0, y1 = sorted((int(wire.group(3)) / units, int(wire.group(5)) / units))
                    yield net, x, y0, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one rail, in um")
    parser.add_argument("--pad", type=float, default=8.0, help="length of strap under a bump, in um")
    args = parser.parse_args()

    found = {}
    for net, x, y0, y1 in straps(args.def_file, args.layer):
        found.setdefault(net, []).append((x, y0, y1))
    if not found:
        print(f"power-sources: no {args.layer} straps in {args.def_file}", file=sys.stderr)
        return 1

    # Put a bump on every other strap of each rail, and stagger the rails
    # by half a pitch, so the two rails form a checkerboard
    for rail, (net, lines) in enumerate(sorted(found.items())):
        lines.sort()
        points = []
        for index, (x, y0, y1) in enumerate(lines):
            if index % 2:
                continue
            y = y0 + args.pitch / 4 + (rail + index // 2) % 2 * args.pitch / 2
            while y < y1:
                for offset in (-args.pad / 2, 0.0, args.pad / 2):
                    if y0 <= y + offset <= y1:
                        points.append(f'["{args.layer}", {x:.3f}, {y + offset:.3f}]')
                y += args.pitch
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")
        print(f"power-sources: {net} has {len(points) // 3} bumps on {len(lines)} straps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
