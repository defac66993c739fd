#!/usr/bin/env python3
"""A level's timing models in corner order: each clock-to-output arc faster at typ than at slow, and at fast than at typ

A model written with several corners loaded gets the slow corner's clock-to-output
at the fast one, which hides hold misses in the level above. Every output arc of
timing_type rising_edge or falling_edge is compared at the first point of its
cell_rise and cell_fall tables, which must fall strictly from slow to typ to fast.

    check_liberty_corners.py --slow FILE --typ FILE --fast FILE

Exit 0 only if every model parses, holds the same arcs and at least one, and each
arc is in order.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"LIBERTY-CORNERS FAIL: {message}")
    sys.exit(1)


def block_end(text, start):
    """Index just after the brace block that opens at or after start"""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return -1


def arcs(path):
    """{(pin, related pin, table): first value} of every clock-to-output arc"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        end = block_end(text, pin.start())
        if end < 0:
            fail(f"{path}: pin {pin.group(1)} has no end")
        body = text[pin.end():end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            stop = block_end(body, timing.start())
            if stop < 0:
                fail(f"{path}: a timing group of {pin.group(1)} has no end")
            group = body[timing.end():stop]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            if not related:
                fail(f"{path}: an edge arc of {pin.group(1)} has no related_pin")
            for table in ("cell_rise", "cell_fall"):
                match = re.search(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-0-9.eE+]+)', group)
                if match:
                    found[(pin.group(1), related.group(1), table)] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    args = parser.parse_args()
    models = {corner: arcs(getattr(args, corner)) for corner in CORNERS}
    keys = set(models["slow"])
    if not keys:
        fail(f"{args.slow} has no clock-to-output arc")
    for corner in ("typ", "fast"):
        if set(models[corner]) != keys:
            fail(f"the {corner} model's arcs differ from the slow model's "
                 f"({len(set(models[corner]) ^ keys)} arcs in one only)")
    wrong = [key for key in sorted(keys)
             if not models["slow"][key] > models["typ"][key] > models["fast"][key]]
    for key in wrong[:10]:
        print(f"out of order: {key[0]} from {key[1]} {key[2]}: "
              + ", ".join(f"{corner} {models[corner][key]:.5f}" for corner in CORNERS))
    if wrong:
        fail(f"{len(wrong)} of {len(keys)} clock-to-output arcs are not faster at typ than at slow "
             f"and at fast than at typ")
    worst = max(keys, key=lambda key: models["fast"][key] / models["slow"][key])
    print(f"LIBERTY-CORNERS PASS: {len(keys)} clock-to-output arcs in order; the nearest, {worst[0]} "
          f"{worst[2]}, {models['slow'][worst]:.4f} / {models['typ'][worst]:.4f} / {models['fast'][worst]:.4f} ns")


if __name__ == "__main__":
    main()
