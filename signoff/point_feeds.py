#!/usr/bin/env python3
"""Write a copy of a sign-off configuration that feeds each rail at points.

The block's supply pins are its M9 straps, and the whole sign-off feeds them
along their full length. This copy feeds each rail only at the points of a
square grid of the given pitch, on the straps of the first grid line, as a
chip grid with one bump contact per rail and pitch would.
"""

import argparse
import re
import sys
from pathlib import Path


def strap_centres(def_text, net):
    """x centres and y extent of the net's M9 pin shapes, in um."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    pins = re.search(r"^PINS .*?^END PINS", def_text, re.M | re.S).group(0)
    entry = re.search(r"^\s*- %s \+ NET %s .*?;" % (net, net), pins, re.M | re.S)
    if not entry:
        sys.exit(f"point_feeds: no pin {net} in the DEF")
    shapes = []
    for port in re.split(r"\+ PORT", entry.group(0))[1:]:
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
        if not origin:
            sys.exit(f"point_feeds: a port of {net} is not placed with orientation N")
        ox, oy = int(origin.group(1)), int(origin.group(2))
        for x0, y0, x1, y1 in re.findall(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((ox + int(x0), oy + int(y0), ox + int(x1), oy + int(y1)))
    if not shapes:
        sys.exit(f"point_feeds: pin {net} has no M9 shape")
    centres = sorted(set((x0 + x1) / 2 / units for x0, _, x1, _ in shapes))
    bottom = min(y0 for _, y0, _, _ in shapes) / units
    top = max(y1 for _, _, _, y1 in shapes) / units
    return centres, bottom, top


def feed_points(centres, bottom, top, pitch, first_y):
    """Points every pitch along every strap that lies on the grid's x lines."""
    lines = [x for x in centres if abs(((x - centres[0]) / pitch) - round((x - centres[0]) / pitch)) < 1e-6]
    rows = []
    y = first_y
    while y <= top:
        if y >= bottom:
            rows.append(round(y, 3))
        y += pitch
    return [(x, y) for x in lines for y in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--first-y", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = Path(args.config).read_text()
    if re.search(r"^\[power\]", config, re.M):
        sys.exit("point_feeds: the configuration has a [power] table already")
    def_text = Path(args.def_file).read_text()

    table = ["", "[power]"]
    for net in ("VDD", "VSS"):
        centres, bottom, top = strap_centres(def_text, net)
        points = feed_points(centres, bottom, top, args.pitch, args.first_y)
        if not points:
            sys.exit(f"point_feeds: no feed point on {net}")
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        table.append(f"sources.{net} = [{listed}]")
        print(f"{net}: {len(points)} points on {len(set(x for x, _ in points))} of {len(centres)} straps")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(config.rstrip("\n") + "\n" + "\n".join(table) + "\n")


if __name__ == "__main__":
    main()
