#!/usr/bin/env python3
# Picture of the spare cells

import argparse
import os
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import MACRO, GREY, read_def, read_sizes  # noqa: E402

SPARE = (230, 30, 30)
USED = (20, 160, 40)
MARKED = (245, 150, 0)


def main():
    parser = argparse.ArgumentParser(description="Draw a layout's cells with its spare clusters marked, "
                                     "the spares that a fix uses in another colour, and other cells "
                                     "named by a pattern in a third.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spares used by a fix, one name a line first")
    parser.add_argument("--mark", help="a regular expression of the other cells' names to mark")
    parser.add_argument("--mark-label", default="marked", help="what the marked cells are, for the summary")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    used = set()
    if arguments.used:
        with open(arguments.used) as file:
            used = {line.split()[0] for line in file if line.strip()}
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, arguments.width, 3), 255, dtype=np.uint8)

    # Draw a box in microns, the y axis upwards
    def box(x, y, width, tall, colour, grow=0):
        left = int((x - die[0]) * scale) - grow
        right = int((x + width - die[0]) * scale) + grow
        top = height - int((y + tall - die[1]) * scale) - grow
        bottom = height - int((y - die[1]) * scale) + grow
        image[max(top, 0):max(bottom, top + 1), max(left, 0):max(right, left + 1)] = colour

    # Draw the cells, then the spares over them, the used ones last
    spares = []
    marked = []
    for name, (master, x, y) in cells.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        if re.match(r"spare_\d+_", name):
            spares.append(name)
            continue
        if arguments.mark and re.search(arguments.mark, name):
            marked.append(name)
            continue
        width, tall = sizes[master]
        box(x, y, width, tall, MACRO if width > 10 else GREY)
    for name in sorted(spares, key=lambda name: name in used):
        master, x, y = cells[name]
        box(x, y, *sizes[master], USED if name in used else SPARE, grow=3 if name in used else 1)
    for name in marked:
        master, x, y = cells[name]
        box(x, y, *sizes[master], MARKED, grow=5)
    if arguments.mark and not marked:
        sys.exit(f"spare-picture: FAIL, no cell matches {arguments.mark}")
    missing = used - set(spares)
    if missing:
        sys.exit(f"spare-picture: FAIL, {len(missing)} used spares are not in the layout, e.g. {sorted(missing)[0]}")
    print(f"spare-picture: {len(spares)} spare cells (red), {len(used)} used by the fix (green)"
          + (f", {len(marked)} {arguments.mark_label} (orange)" if arguments.mark else ""))

    header = f"P6 {arguments.width} {height} 255\n".encode()
    result = subprocess.run(["convert", "ppm:-", arguments.out], input=header + image.tobytes(), capture_output=True)
    if result.returncode:
        sys.exit(f"spare-picture: convert failed: {result.stderr.decode().strip()}")
    print(f"spare-picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
