#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strap_segments(text, net, layer, units):
    """Upright segments (x, y0, y1) in um of the net's stripes on the layer."""
    start = re.search(r"^SPECIALNETS \d+ ;", text, re.M)
    section = text[start.end():text.index("END SPECIALNETS", start.end())]
    body = re.search(rf"^\s*- {net}\b.*?;\s*$", section, re.S | re.M)[0]
    segments = []
    for x0, y0, x1, y1 in re.findall(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1:
            low, high = sorted((int(y0), int(y1)))
            segments.append((int(x0) / units, low / units, high / units))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] sources where an assumed chip grid of "
                                                 "horizontal straps crosses the block's upright straps.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=75.6, help="pitch of each net's chip straps, um")
    parser.add_argument("--first", nargs=2, metavar=("NET", "Y"), action="append", required=True,
                        help="height of the net's first chip strap, um")
    parser.add_argument("--per-line", type=int, default=4)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die_top = float(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text)[1]) / units
    for net, first in args.first:
        points = []
        y = float(first)
        while y < die_top:
            for x, low, high in strap_segments(text, net, args.layer, units):
                if low <= y <= high:
                    points.append(f'["{args.layer}", {x:.2f}, {y:.2f}]')
            y += args.pitch
        points.sort(key=lambda point: tuple(float(value) for value in point.strip("[]").split(", ")[1:]))
        print(f"sources.{net} = [")
        for at in range(0, len(points), args.per_line):
            print("  " + ", ".join(points[at:at + args.per_line]) + ",")
        print("]")
        print(f"# {len(points)} points on {net}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
