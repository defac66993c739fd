#!/usr/bin/env python3
"""Die and core of coiba_jbr from the partition's abstract"""

import argparse
import math
import re
import sys

GRID = 0.005


def lef_value(path, pattern, what):
    with open(path) as stream:
        match = re.search(pattern, stream.read(), re.M)
    if not match:
        sys.exit(f"outline.py: no {what} in {path}")
    return float(match.group(1)), float(match.group(2))


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="partition abstract")
    parser.add_argument("--site-lef", required=True, help="standard cell LEF with the core site")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--channel-rows", type=int, required=True)
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--strip-utilization", type=float, required=True)
    parser.add_argument("--print", choices=["die", "core", "summary"], default="summary")
    args = parser.parse_args()

    width, height = lef_value(args.lef, r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", "SIZE")
    site_width, row = lef_value(args.site_lef, rf"^SITE\s+{args.site}\s*$(?:.*\n)*?\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                f"site {args.site}")

    # The rows and sites start at the die's origin, so the margins are rounded up
    # to whole sites and rows. Every height is a whole number of rows, so that the
    # bands, the channels and the strip share one row and track grid with the
    # partitions.
    for size, step, name in ((width, site_width, "width"), (height, row, "height")):
        if abs(size / step - round(size / step)) > 1e-6:
            sys.exit(f"outline.py: partition {name} {size} is not a whole number of {step} um")
    margin_x = math.ceil(args.margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(args.margin / row - 1e-9) * row

    # Strip: the top's own cells at the target utilization, in whole rows
    strip_rows = math.ceil(args.cell_area / args.strip_utilization / width / row)
    strip = strip_rows * row
    channel = args.channel_rows * row

    core_x0 = margin_x
    core_y0 = margin_y
    core_x1 = core_x0 + width
    links_top = core_y0 + args.partitions * height + (args.partitions - 1) * channel
    core_y1 = links_top + strip
    die_x1 = core_x1 + margin_x
    die_y1 = core_y1 + margin_y

    if args.print == "die":
        print(f"0 0 {snap(die_x1)} {snap(die_y1)}")
    elif args.print == "core":
        print(f"{snap(core_x0)} {snap(core_y0)} {snap(core_x1)} {snap(core_y1)}")
    else:
        utilization = args.cell_area / (width * strip)
        print(f"partition  {width:.2f} x {height:.2f} um")
        print(f"margins    {margin_x:.2f} um west and east, {margin_y:.2f} um south and north")
        print(f"channel    {channel:.2f} um ({args.channel_rows} rows)")
        print(f"strip      {strip:.2f} um ({strip_rows} rows), {100 * utilization:.1f}% of it for "
              f"{args.cell_area:.0f} um2 of cells")
        print(f"die        {die_x1:.2f} x {die_y1:.2f} um, aspect {die_x1 / die_y1:.3f}")
        print(f"core       {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}")


if __name__ == "__main__":
    main()
