#!/usr/bin/env python3
"""Marks a metal-only fix on a placement picture: the free spares small,
the spares that the fix used large, those of earlier fixes in between, and
the wires of the changed nets."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mark_spares import read_png, write_png  # noqa: E402

FREE = (0, 160, 255, 255)
USED = (255, 0, 0, 255)
EARLIER = (255, 160, 0, 255)
WIRE = (255, 0, 255, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--release", required=True, help="the fix's release, as its state column gives it")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--area", required=True, nargs=4, type=float, help="die x1 y1 x2 y2 in um")
    args = parser.parse_args()

    width, height, rows = read_png(args.png)
    x1, y1, x2, y2 = args.area
    scale_x, scale_y = width / (x2 - x1), height / (y2 - y1)

    def pixel(x, y):
        return int((x - x1) * scale_x), int((y2 - y) * scale_y)

    def paint(column, row, half, colour):
        for r in range(max(0, row - half), min(height, row + half + 1)):
            for c in range(max(0, column - half), min(width, column + half + 1)):
                rows[r][4 * c:4 * c + 4] = bytes(colour)

    # Spares
    used = 0
    for line in open(args.list):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            sys.exit(f"mark_metal: cannot read line: {line.rstrip()}")
        column, row = pixel(float(fields[2]), float(fields[3]))
        if fields[8] == f"used {args.release}":
            used += 1
        elif fields[8].startswith("used"):
            paint(column, row, 3, EARLIER)
        else:
            paint(column, row, 1, FREE)

    # Changed nets' wires, as their centre lines
    changed = {line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")}
    text = open(args.routed_def).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S).group(1)
    segments = 0
    for entry in re.findall(r"^    - .*?;\s*$", nets, re.M | re.S):
        if re.match(r"    - (\S+)", entry).group(1).replace("\\", "") not in changed:
            continue
        for element in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
            points = []
            x = y = None
            for values in re.findall(r"\(\s*([^()]*)\)", element):
                values = values.split()
                if len(values) == 4:
                    continue
                x = x if values[0] == "*" else int(values[0]) / units
                y = y if values[1] == "*" else int(values[1]) / units
                points.append((x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                (ac, ar), (bc, br) = pixel(ax, ay), pixel(bx, by)
                steps = max(abs(bc - ac), abs(br - ar), 1)
                for step in range(steps + 1):
                    paint(ac + (bc - ac) * step // steps, ar + (br - ar) * step // steps, 1, WIRE)
                segments += 1
    if segments == 0:
        sys.exit(f"mark_metal: no wires of the changed nets in {args.routed_def}")

    # Used spares last, so that they stay visible over the wires
    for line in open(args.list):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and fields[8] == f"used {args.release}":
            paint(*pixel(float(fields[2]), float(fields[3])), 4, USED)
    if used == 0:
        sys.exit(f"mark_metal: {args.list} marks no spare as used {args.release}")
    write_png(args.out, width, height, rows)
    print(f"{used} used spares and {segments} wire segments marked on {args.out}")


if __name__ == "__main__":
    main()
