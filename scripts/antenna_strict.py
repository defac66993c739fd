#!/usr/bin/env python3
"""Antenna ratios of a GDS with the kit's antenna deck made strict.

The kit's deck (antenna.drc) counts a gate as protected when a diode or a
driver's diffusion lies on its net, also where only a higher metal joins them,
so that a long net to a gate passes while its lower metals are etched alone.
This check writes a copy of the installed deck in which only a diode on the net
protects a gate, runs it with klayout, and fails on any marker. The copy is
made at run time from the installed kit; none of the kit's files is kept here.

    antenna_strict.py --gds FILE --top CELL --out DIR [--threads N]
    antenna_strict.py --report FILE.lyrdb          (judge an existing report)
    antenna_strict.py --deck KIT_DECK --out DIR    (write the strict deck only)

Each marker is printed with its rule, cell, gate box and cumulative ratio.
Exit 0 only if the report was written, parsed in full and holds no marker.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# (pattern, replacement, expected count) on the installed deck. A count that
# differs means the deck is not the one this check was written for.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def fail(message):
    print(f"ANTENNA-STRICT FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, out_deck):
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    text = open(kit_deck).read()
    for pattern, replacement, count in EDITS:
        if replacement is None:
            replacement = "script_dir = '%s'" % os.path.dirname(kit_deck)
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.M)
        if made != count:
            fail(f"the kit deck has {made} matches of {pattern!r}, expected {count}")
    with open(out_deck, "w") as stream:
        stream.write(text)


def judge(report):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    rules = [c.findtext("name") for c in categories]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        fail(f"report {report} lists no antenna rule")
    markers = []
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        box = ""
        ratios = []
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                box = text.split(":", 1)[1].strip()
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)", text)
            if match and (match.group(1).startswith("sum_") or match.group(1).endswith("_ratio")):
                ratios.append((match.group(1), float(match.group(2))))
        if not rule:
            fail(f"report {report} has an item without a rule")
        markers.append((rule, cell, box, ratios))
    for rule, cell, box, ratios in markers:
        sums = [value for name, value in ratios if name.startswith("sum_")] or [value for _, value in ratios]
        shown = f"ratio {max(sums):.1f}" if sums else "ratio not given"
        print(f"{rule:18s} {cell:10s} {shown:14s} {box}")
    print(f"{len(markers)} markers in {len(rules)} rules ({report})")
    if markers:
        print("ANTENNA-STRICT FAIL")
        sys.exit(1)
    print("ANTENNA-STRICT PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--deck", help="the kit's antenna deck, for writing the strict copy only")
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    if args.report:
        judge(args.report)
        return
    if args.deck:
        if not args.out:
            fail("give --out with --deck")
        os.makedirs(args.out, exist_ok=True)
        strict_deck(args.deck, os.path.join(args.out, "antenna_strict.drc"))
        print(f"ANTENNA-STRICT deck written to {args.out}")
        return
    if not (args.gds and args.top and args.out):
        fail("give --gds, --top and --out, or --report")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, f"{args.top}_antenna_strict.lyrdb")
    log = os.path.join(args.out, f"{args.top}_antenna_strict.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s")
    if status != 0:
        fail(f"klayout ended with status {status} (log {log})")
    judge(report)


if __name__ == "__main__":
    main()
