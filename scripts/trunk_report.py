#!/usr/bin/env python3
"""Trunk rule of a clock tree: every net above the leaf buffers on the trunk layers with the trunk rule.

With --listed N the exit status guards the listed miss instead of the rule: it is 0 only
when the database is routed, no trunk net has a trunk-layer wire narrower than the rule
and at most N trunk nets are in violation.

Run inside OpenROAD:
    openroad -exit -no_init -python scripts/trunk_report.py --odb 6_final.odb --listed 19
"""

import argparse
import fnmatch
import os
import sys
from collections import defaultdict

import odb

CLOCK_GATES = "*lgcp*"
CLOCK_PIN = "CLK"


def fail(message):
    print(f"TRUNK FAIL: {message}")
    sys.exit(1)


# Tree walk

def is_pass_through(master):
    """A buffer, inverter or delay cell: one signal input and one output."""
    if fnmatch.fnmatch(master.getName(), CLOCK_GATES):
        return True
    if master.isBlock():
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")]
    inputs = [mterm for mterm in signals if mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in signals if mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def is_clock_pin(iterm):
    """Liberty marks clock pins in the flow's databases; a database read from LEF alone has only the name."""
    mterm = iterm.getMTerm()
    return mterm.getSigType() == "CLOCK" or mterm.getName() == CLOCK_PIN


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_nets(block, port):
    """{net: loads}, each load counted as a register, an SRAM, a stage of the tree or another pin.

    The tree builder's balancing loads (an inverter with its output open) count as leaf loads.
    """
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"the database has no port {port} on a net")
    nets = {}
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in nets:
            continue
        loads = defaultdict(int)
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                continue
            if master.isBlock():
                loads["sram"] += 1
            elif fnmatch.fnmatch(master.getName(), CLOCK_GATES) and is_clock_pin(iterm):
                loads["gate"] += 1
                pending.append(output_net(iterm.getInst()))
            elif is_clock_pin(iterm):
                loads["register"] += 1
            elif is_pass_through(master) and output_net(iterm.getInst()) is None:
                loads["dummy"] += 1
            elif is_pass_through(master):
                loads["buffer"] += 1
                pending.append(output_net(iterm.getInst()))
            else:
                loads["other"] += 1
        nets[net.getName()] = (net, loads)
    return nets


# Wires

def near(shape, box, margin):
    """The segment lies within the pin's box grown by margin on every side."""
    return (shape.xMin() >= box.xMin() - margin and shape.xMax() <= box.xMax() + margin
            and shape.yMin() >= box.yMin() - margin and shape.yMax() <= box.yMax() + margin)


def wire_layers(net, units, trunk_layers, pin_access):
    """{layer: [length, narrowest width]} of the net's wire segments in um, vias left out.

    A segment below the trunk layers that lies within pin_access um of one of the
    net's pins reaches that pin, and counts under the layer name "pin access".
    """
    found = {}
    wire = net.getWire()
    if wire is None:
        return found
    pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    margin = pin_access * units
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if not shape.isSegment():
                continue
            name = shape.getTechLayer().getName()
            length = max(shape.getDX(), shape.getDY()) / units
            width = min(shape.getDX(), shape.getDY()) / units
            if name not in trunk_layers and any(near(shape, box, margin) for box in pins):
                name = "pin access"
            entry = found.setdefault(name, [0.0, width])
            entry[0] += length
            entry[1] = min(entry[1], width)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clock", default="link_clk")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--pin-access", type=float, default=2.0,
                        help="distance from a pin within which a segment may leave the trunk layers (um)")
    parser.add_argument("--listed", type=int,
                        help="trunk nets in violation at which the miss is listed; the exit status then guards it")
    args = parser.parse_args()
    if args.listed is not None and args.listed < 0:
        fail(f"--listed {args.listed} is negative")

    if not os.path.isfile(args.odb):
        fail(f"cannot read {args.odb}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    if db.getChip() is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()

    # The rule itself against the kit
    rule = block.findNonDefaultRule(args.rule)
    if rule is None:
        fail(f"the database has no rule {args.rule}")
    widths = {}
    for name in args.layers:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer) if layer else None
        if layer_rule is None:
            fail(f"{args.rule} has no entry for {name}")
        width = layer_rule.getWidth() / units
        spacing = layer_rule.getSpacing() / units
        least_width = args.factor * layer.getMinWidth() / units
        least_spacing = args.factor * layer.getSpacing() / units
        if width < least_width or spacing < least_spacing:
            fail(f"{args.rule} on {name} is {width:.3f} wide at {spacing:.3f} spacing, "
                 f"below {least_width:.3f} and {least_spacing:.3f}")
        widths[name] = width
        print(f"{args.rule} on {name}: width {width:.3f} um, spacing {spacing:.3f} um")

    # Nets of the tree
    nets = clock_nets(block, args.clock)
    trunk = {name: item for name, item in nets.items()
             if item[1]["buffer"] or item[1]["gate"] or item[1]["other"]}
    leaves = len(nets) - len(trunk)
    routed = any(net.getWire() is not None for net in block.getNets())
    if not trunk:
        fail(f"{args.clock} has no net above the leaf buffers")

    print(f"{'net':40} {'loads':>24} {'rule':>12}  wires")
    violations = 0
    narrow = 0
    off_layers_only = 0
    for name in sorted(trunk):
        net, loads = trunk[name]
        problems = []
        off_layers = []
        narrow_layers = []
        rule_name = net.getNonDefaultRule().getName() if net.getNonDefaultRule() else "default"
        if rule_name != args.rule:
            problems.append(f"rule {rule_name}")
        if loads["other"]:
            problems.append(f"{loads['other']} loads that are no clock pin")
        if routed:
            layers = wire_layers(net, units, args.layers, args.pin_access)
            if not layers:
                problems.append("no wire")
            for layer, (length, narrowest) in sorted(layers.items()):
                if layer == "pin access":
                    continue
                if layer not in args.layers:
                    off_layers.append(f"{length:.1f} um on {layer}")
                elif narrowest < widths[layer] - 0.5 / units:
                    narrow_layers.append(f"{narrowest:.3f} um wide on {layer}")
            if off_layers and not problems and not narrow_layers:
                off_layers_only += 1
            problems += off_layers + narrow_layers
            narrow += bool(narrow_layers)
            wires = " ".join(f"{layer} {length:.1f}" for layer, (length, _) in sorted(layers.items()))
        else:
            wires = "not routed"
        counts = ",".join(f"{kind} {count}" for kind, count in sorted(loads.items()) if count)
        verdict = "ok" if not problems else "VIOLATION " + "; ".join(problems)
        print(f"{name:40} {counts:>24} {rule_name:>12}  {wires}  {verdict}")
        violations += bool(problems)

    trunk_layers = " or ".join(args.layers)
    print(f"{len(trunk)} trunk nets, {leaves} leaf nets, {violations} trunk nets in violation")
    if routed:
        print(f"{narrow} trunk nets with {trunk_layers} wires narrower than the rule's width")
        print(f"{off_layers_only} trunk nets in violation only for runs off {' and '.join(args.layers)}")
        print(f"segments below {args.layers[0]} within {args.pin_access:g} um of a pin of the net count as pin access")
    else:
        print("wires not checked yet: the database is not routed, so only the rule assignment is checked")
    print(f"TRUNK {'PASS' if not violations else 'FAIL'} {args.odb}")

    # Width of the trunk wires
    if not routed:
        width_failure = "the database is not routed, so the wire widths cannot be checked"
    elif narrow:
        width_failure = f"{narrow} trunk nets with {trunk_layers} wires narrower than the rule's width"
    else:
        width_failure = None
    print(f"TRUNK WIDTH FAIL: {width_failure}" if width_failure else "TRUNK WIDTH PASS")

    if args.listed is None:
        sys.exit(1 if violations else 0)

    # Guard of the listed miss
    bound = "at most" if violations <= args.listed else "more than"
    listed = f"{violations} of {len(trunk)} trunk nets in violation, {bound} {args.listed} listed"
    if violations > args.listed or width_failure:
        print(f"TRUNK LISTED FAIL: {listed}" + (f"; {width_failure}" if width_failure else ""))
        sys.exit(1)
    print(f"TRUNK LISTED PASS: {listed}")
    sys.exit(0)


main()
