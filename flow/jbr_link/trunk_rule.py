#!/usr/bin/env python3
"""Trunk rule report of a routed DEF: which clock nets above the leaf buffers
carry the trunk rule, and on which layers each clock net class is routed."""

import argparse
import collections
import re
import sys


def read_def(path):
    units = 1000.0
    nets = []
    in_nets = False
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif re.match(r"^NETS \d+", line):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text.append(line)
    for block in re.split(r"\n\s*-\s+", "\n" + "".join(text)):
        block = block.strip().rstrip(";").strip()
        if block:
            nets.append(block)
    return units, nets


def parse_net(block, units):
    name = block.split()[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    use = re.search(r"\+\s*USE\s+(\S+)", block)
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", block)
    lengths = collections.Counter()
    routed = re.search(r"\+\s*ROUTED\s+(.*)", block, re.S)
    if routed:
        body = re.split(r"\n\s*\+\s*(?!ROUTED)", routed.group(1))[0]
        for segment in re.split(r"\bNEW\b", body):
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else float(px)
                y = y if py == "*" else float(py)
                if previous is not None:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
    return {
        "name": name,
        "pins": pins,
        "use": use.group(1) if use else "SIGNAL",
        "rule": rule.group(1) if rule else None,
        "lengths": lengths,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--layers", default="Metal4,Metal5")
    parser.add_argument("--stub", type=float, default=10.0,
                        help="length (um) off the trunk layers allowed for each pin's access")
    args = parser.parse_args()
    trunk_layers = set(args.layers.split(","))

    units, blocks = read_def(args.def_file)
    classes = collections.defaultdict(list)
    faults = []
    for block in blocks:
        net = parse_net(block, units)
        if net["use"] != "CLOCK":
            continue
        drives_sinks = any(re.search(r"(^|_)CLK$", pin) for _, pin in net["pins"])
        kind = "leaf" if drives_sinks else "trunk"
        classes[kind].append(net)
        off = sum(length for layer, length in net["lengths"].items() if layer not in trunk_layers)
        if kind == "trunk" and net["rule"] != args.rule:
            faults.append(f"{net['name']}: trunk net without {args.rule}")
        elif kind == "trunk" and off > args.stub * len(net["pins"]):
            faults.append(f"{net['name']}: {off:.1f} um off {args.layers}")
        elif kind == "leaf" and net["rule"] == args.rule:
            faults.append(f"{net['name']}: leaf net with {args.rule}")

    layers = sorted({layer for nets in classes.values() for net in nets for layer in net["lengths"]})
    print(f"{'class':6} {'nets':>5} {'with rule':>9} " + " ".join(f"{layer:>10}" for layer in layers))
    for kind in ("trunk", "leaf"):
        nets = classes[kind]
        total = collections.Counter()
        for net in nets:
            total.update(net["lengths"])
        ruled = sum(1 for net in nets if net["rule"] == args.rule)
        print(f"{kind:6} {len(nets):5d} {ruled:9d} " + " ".join(f"{total[layer]:10.1f}" for layer in layers))
    print(f"lengths in um; {len(faults)} clock nets break the trunk rule")
    for fault in faults:
        print("  " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
