#!/usr/bin/env python3
"""Cells per module of a synthesized level, with and without the buffers that ABC added."""
import json
import sys
from collections import OrderedDict


def load(path):
    with open(path) as handle:
        return json.load(handle)


def per_module(stat):
    counts = OrderedDict()
    for name, module in stat["modules"].items():
        base = name.lstrip("\\").split("$")[0]
        entry = counts.setdefault(base, [0, 0])
        entry[0] += 1
        entry[1] += module["num_cells"]
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_counts.py LEVEL stat_buffered.json stat.json")
    level, buffered_path, final_path = sys.argv[1:]
    buffered = load(buffered_path)
    final = load(final_path)
    with_buffers = per_module(buffered)
    without_buffers = per_module(final)

    print(f"{level}: cells per module (all copies), with and without ABC buffers")
    print(f"{'module':<24}{'copies':>8}{'with':>10}{'without':>10}")
    for base, (copies, cells) in without_buffers.items():
        print(f"{base:<24}{copies:>8}{with_buffers.get(base, [0, 0])[1]:>10}{cells:>10}")
    total_with = buffered["design"]["num_cells"]
    total_without = final["design"]["num_cells"]
    print(f"{'total':<24}{'':>8}{total_with:>10}{total_without:>10}")
    by_type = final["design"]["num_cells_by_type"]
    buffers = sum(count for cell, count in by_type.items() if cell.startswith("sg13g2_buf_"))
    ties = sum(count for cell, count in by_type.items() if cell.startswith("sg13g2_tie"))
    print(f"{'without buffers and ties':<24}{'':>8}{'':>10}{total_without - buffers - ties:>10}")
    print(f"area_um2 {final['design']['area']:.0f}")


if __name__ == "__main__":
    main()
