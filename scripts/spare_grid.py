#!/usr/bin/env python3
# Spare cluster grid

import argparse
import math
import re
import sys

import numpy

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
from def_splice import Def, Net, read_lef, read_rules, read_vias, wiring_shapes  # noqa: E402

# The cells of a cluster, the widest first; every one is RVT
CLUSTER = [("flop", "SDFHx1"), ("xor2", "XOR2x1"), ("aoi22", "AOI22x1"), ("aoi21", "AOI21x1"),
           ("oai21", "OAI21x1"), ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"),
           ("nor2_1", "NOR2x1"), ("buf", "BUFx2"), ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("tie", "TIELOx1")]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and not re.search(r"\bCLASS\s+BLOCK\b", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_cells(path, sizes):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("\nEND COMPONENTS", start)]
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, master, x, y, orient in pattern.findall(components):
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units + width / 2, int(y) / units + height / 2))
    return cells


def lay_grid(x, y, pitch, least, x_offset, y_offset):
    columns = numpy.floor((x - x_offset) / pitch).astype(int)
    rows = numpy.floor((y - y_offset) / pitch).astype(int)
    keys, inverse, counts = numpy.unique(numpy.stack([columns, rows], axis=1), axis=0, return_inverse=True,
                                         return_counts=True)
    inverse = inverse.reshape(-1)
    points = []
    for index, (key, count) in enumerate(zip(keys, counts)):
        if count >= least:
            members = inverse == index
            points.append(((int(key[0]), int(key[1])), float(x[members].mean()), float(y[members].mean()), int(count)))
    return points


def reach(x, y, points):
    centres = numpy.array([(px, py) for _, px, py, _ in points])
    return (numpy.abs(x[:, None] - centres[None, :, 0]) + numpy.abs(y[:, None] - centres[None, :, 1])).min(axis=1)


def free_rows(path, lefs):
    """Runs of fill and decap in each row, and the spans that M2 wire or V1 cuts cover there."""
    layout = Def(path)
    units = layout.units
    tech = read_lef(lefs, units)
    read_vias(layout, tech)
    rules = read_rules(layout, tech)
    text = "".join(layout.lines)
    rows = {}
    for name, x, y, orient, count, step in re.findall(
            r"\nROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text):
        rows.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(step), orient, int(step)))
    fill = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for entry in layout.entries("COMPONENTS"):
        match = pattern.search(entry)
        if match and re.match(r"(FILLER|DECAP)", match.group(2)):
            x = int(match.group(3))
            fill.setdefault(int(match.group(4)), []).append((x, x + tech.macros[match.group(2)]["size"][0]))
    blockages = [tuple(int(value) for value in box) for box in
                 re.findall(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            text[text.find("\nBLOCKAGES"):text.find("\nEND BLOCKAGES")])]
    covered = {}
    for entry in layout.entries("NETS"):
        net = Net(entry)
        if not net.wiring:
            continue
        rects, vias = wiring_shapes(net, tech, rules)
        shapes = [(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects if layer == "M2"]
        for via, x, y, _ in vias:
            if tech.via_metals(via)[0] == "M1":
                shapes.append((x - 40, y - 40, x + 40, y + 40))
        for x1, y1, x2, y2 in shapes:
            covered.setdefault((y1, y2), []).append((x1, x2))
    return units, tech, rows, fill, blockages, covered


def place_clusters(points, units, tech, rows, fill, blockages, covered, search):
    """Sites for every cell of every cluster, nearest its point, on fill clear of M2 wire and V1 cuts."""
    height = 270
    margin = 45
    free = {}
    for y, pieces in fill.items():
        runs = []
        for low, high in sorted(pieces):
            if runs and runs[-1][1] == low:
                runs[-1][1] = high
            else:
                runs.append([low, high])
        free[y] = runs
    blocked = {}
    for (y1, y2), spans in covered.items():
        for y in free:
            if y1 < y + height - margin and y2 > y + margin:
                blocked.setdefault(y, []).extend(spans)
    for y in blocked:
        blocked[y].sort()
    places = []
    for index, ((column, row), px, py, _) in enumerate(points):
        x0 = int(round(px * units))
        y0 = int(round(py * units))
        for kind, cell in CLUSTER:
            master = f"{cell}_ASAP7_75t_R"
            width = tech.macros[master]["size"][0]
            best = None
            for y, runs in free.items():
                row_cost = abs(y + height // 2 - y0)
                if row_cost > search * units or (best and row_cost >= best[0]):
                    continue
                origin, _, orient, step = rows[y][0]
                spans = blocked.get(y, [])
                for low, high in runs:
                    if high - low < width:
                        continue
                    start = origin + -(-(low - origin) // step) * step
                    aim = origin + round((x0 - width // 2 - origin) / step) * step
                    options = sorted(range(start, high - width + 1, step), key=lambda left: abs(left - aim))
                    for left in options[:400]:
                        cost = row_cost + abs(left + width // 2 - x0)
                        if best and cost >= best[0]:
                            break
                        if any(left < bx2 and left + width > bx1 and y < by2 and y + height > by1
                               for bx1, by1, bx2, by2 in blockages):
                            continue
                        if any(left < x2 and left + width > x1 for x1, x2 in spans):
                            continue
                        best = (cost, y, left, orient)
                        break
            if best is None:
                raise SystemExit(f"spare-grid: FAIL, no clear fill for {kind} of cluster {index} within {search} um")
            cost, y, left, orient = best
            runs = []
            for low, high in free[y]:
                if low < left + width and high > left:
                    if left > low:
                        runs.append([low, left])
                    if high > left + width:
                        runs.append([left + width, high])
                else:
                    runs.append([low, high])
            free[y] = runs
            places.append((index, kind, master, left, y, orient, cost / units))
    return places


def main():
    parser = argparse.ArgumentParser(description="Lay the spare clusters on a square grid over the placed logic.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--pitch", type=float, default=18.0, help="grid pitch, um")
    parser.add_argument("--least", type=int, default=120, help="least logic cells in a tile that gets a cluster")
    parser.add_argument("--reach", type=float, default=20.0, help="Manhattan distance, um, that a cluster serves")
    parser.add_argument("--search", type=float, default=12.0, help="farthest row, um, that a cluster's cell may take")
    parser.add_argument("--out", required=True)
    parser.add_argument("--places", help="sites of the clusters' cells, in database units; without it, only the points")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells = read_cells(arguments.def_file, sizes)
    print(f"spare-grid: {len(cells)} placed logic cells in {arguments.def_file}")
    if not cells:
        raise SystemExit("spare-grid: FAIL, no placed logic cells")

    # Shift the grid in 1 um steps to need the fewest clusters
    # Of equal counts, the offset that leaves the fewest cells out of reach
    # wins, then the lowest offset, so the grid is the same on every run.
    x = numpy.array([cell[2] for cell in cells])
    y = numpy.array([cell[3] for cell in cells])
    best = None
    steps = int(round(arguments.pitch))
    for x_offset in range(steps):
        for y_offset in range(steps):
            points = lay_grid(x, y, arguments.pitch, arguments.least, x_offset, y_offset)
            far = int((reach(x, y, points) > arguments.reach).sum())
            key = (len(points), far, x_offset, y_offset)
            if best is None or key < best[0]:
                best = (key, points)
    (count, far, x_offset, y_offset), points = best
    distances = reach(x, y, points)
    print(f"spare-grid: pitch {arguments.pitch:.1f} um, offset ({x_offset}, {y_offset}) um, "
          f"{count} tiles with {arguments.least} or more logic cells")
    print(f"spare-grid: {far} logic cells lie more than {arguments.reach:.0f} um from a cluster, "
          f"farthest {max(distances):.1f} um")

    # List the far cells by master, since they are the grid's gaps
    far_masters = {}
    for (name, master, x, y), distance in zip(cells, distances):
        if distance > arguments.reach:
            far_masters.setdefault(master, []).append((name, x, y, distance))
    for master, members in sorted(far_masters.items()):
        print(f"spare-grid:   {len(members):3d} {master}, e.g. {members[0][0]} at "
              f"({members[0][1]:.1f}, {members[0][2]:.1f}), {members[0][3]:.1f} um away")

    with open(arguments.out, "w") as file:
        file.write("# Spare clusters, written by scripts/spare_grid.py\n")
        file.write(f"# layout {arguments.def_file}\n")
        file.write(f"# pitch {arguments.pitch:.1f} um, offset {x_offset} {y_offset} um, least {arguments.least} cells\n")
        file.write("# cluster  column  row  x_um  y_um  logic_cells\n")
        for index, ((column, row), x, y, members) in enumerate(points):
            file.write(f"{index} {column} {row} {x:.3f} {y:.3f} {members}\n")
    print(f"spare-grid: wrote {count} clusters to {arguments.out}")

    if not arguments.places:
        return 0

    # Give every cell of a cluster fill sites clear of M2 wire and V1 cuts
    # A held wire over a spare's pins would leave it no access from M2, and
    # the fix may not move that wire.
    units, tech, rows, fill, blockages, covered = free_rows(arguments.def_file, arguments.lef)
    places = place_clusters(points, units, tech, rows, fill, blockages, covered, arguments.search)
    with open(arguments.places, "w") as file:
        file.write("# Spare cell sites, written by scripts/spare_grid.py\n")
        file.write("# cluster  cell  master  x  y  orient  distance_um\n")
        for index, kind, master, x, y, orient, distance in places:
            file.write(f"{index} {kind} {master} {x} {y} {orient} {distance:.2f}\n")
    farthest = max(place[6] for place in places)
    print(f"spare-grid: {len(places)} spare cells on clear fill, farthest {farthest:.1f} um from its cluster's point")


if __name__ == "__main__":
    sys.exit(main())
