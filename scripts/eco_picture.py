#!/usr/bin/env python3
# Picture of an ECO's cells

import argparse
import re
import subprocess
import sys

import numpy as np

GREY = (150, 150, 150)
MACRO = (40, 60, 130)
ADDED = (230, 30, 30)
REMOVED = (240, 200, 0)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw a layout's cells, with the cells that an ECO added and removed marked.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--start", required=True, help="layout before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    _, start = read_def(arguments.start)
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

    # Draw the released cells, then mark the changes
    for name, (master, x, y) in cells.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        width, tall = sizes[master]
        box(x, y, width, tall, MACRO if width > 10 else GREY)
    added = [name for name in cells if name not in start and not re.match(r"(FILLER|DECAP|TAPCELL)", cells[name][0])]
    removed = [name for name in start if name not in cells and not re.match(r"(FILLER|DECAP|TAPCELL)", start[name][0])]
    for name in removed:
        master, x, y = start[name]
        box(x, y, *sizes[master], REMOVED, grow=3)
    for name in added:
        master, x, y = cells[name]
        box(x, y, *sizes[master], ADDED, grow=2)
    print(f"eco-picture: {len(added)} cells added (red), {len(removed)} removed (yellow)")

    header = f"P6 {arguments.width} {height} 255\n".encode()
    result = subprocess.run(["convert", "ppm:-", arguments.out], input=header + image.tobytes(), capture_output=True)
    if result.returncode:
        sys.exit(f"eco-picture: convert failed: {result.stderr.decode().strip()}")
    print(f"eco-picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
