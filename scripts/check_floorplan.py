#!/usr/bin/env python3
"""Hold a placed jbr_link database and its flow settings to the floorplan and scan targets.

Run inside OpenROAD:
    openroad -exit -no_init -python scripts/check_floorplan.py --odb 3_place.odb --config flow/jbr_link/config.mk
"""

import argparse
import fnmatch
import os
import re
import sys

import odb


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# Settings

def read_config(path, settings=None):
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"include\s+(\S+)$", line)
            if include:
                read_config(include.group(1).replace("$(LINK_FLOW_DIR)", folder), settings)
                continue
            assignment = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*)$", line)
            if assignment:
                settings.setdefault(assignment.group(1), assignment.group(2).strip())
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing")
    return float(settings[name])


def numbers(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing")
    return [float(value) for value in settings[name].split()]


# Netlist tracing

def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_pass_through(inst):
    """A buffer, inverter or delay cell, which scan paths may pass."""
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [mterm for mterm in master.getMTerms()
              if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    return len(inputs) == 1


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == "INPUT":
            return iterm.getNet()
    return None


def source_of(net, limit=64):
    """The flop output or port that drives net, past buffers and inverters."""
    for _ in range(limit):
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not is_pass_through(inst):
            return driver
        net = input_net(inst)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_config(args.config)
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(args.odb)
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.odb)
        if db is None or db.getChip() is None:
            raise RuntimeError(f"{args.odb} holds no design")
        run_checks(checker, settings, db)
    except Exception as error:  # every unreadable input or setting fails the check
        print(f"FAIL input: {type(error).__name__}: {error}")
        return 1
    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


def run_checks(checker, settings, db):
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    die = block.getDieArea()
    core = block.getCoreArea()

    # Routing layers
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    checker.check("routing layers", settings.get("MIN_ROUTING_LAYER") == "Metal2"
                  and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                  f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                  f"target Metal2 to Metal5")
    top_signal = layers.index("Metal5")
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in layers and layers.index(layer.getName()) > top_signal:
                high_wires.append(net.getName())
                break
    checker.check("signal wires", not high_wires, f"{len(high_wires)} signal nets above Metal5")

    # Outline
    die_setting = numbers(settings, "DIE_AREA")
    die_actual = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
    checker.check("die", all(abs(a - b) < 0.01 for a, b in zip(die_actual, die_setting)),
                  f"{die_actual[2] - die_actual[0]:.2f} x {die_actual[3] - die_actual[1]:.2f} um, "
                  f"setting {die_setting}")
    core_setting = numbers(settings, "CORE_AREA")
    row_height = 3.78
    core_actual = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
    checker.check("core", all(abs(a - b) < row_height for a, b in zip(core_actual, core_setting)),
                  f"{core_actual}, setting {core_setting}")
    core_area = um(core.dx()) * um(core.dy())

    # Utilization: standard cells and SRAMs over the core
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
            macros.append(inst)
        elif not master.isFiller():
            cell_area += area
            cells.append(inst)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = numbers(settings, "LINK_UTILIZATION_PLACED")
    checker.check("utilization", low <= utilization <= high,
                  f"{utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of SRAM), "
                  f"window {low:g} to {high:g}%")

    # SRAMs
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_2P_")]
    checker.check("SRAM count", len(srams) == 4, f"{len(srams)} SRAMs, target 4")
    rx_width = number(settings, "LINK_RX_WIDTH")
    gap = number(settings, "LINK_SRAM_GAP")
    pin_strip = number(settings, "LINK_PIN_STRIP")
    halo = number(settings, "LINK_SRAM_HALO")
    for inst in srams:
        name = inst.getName()
        box = inst.getBBox()
        lane = re.search(r"deskew(\d)", name)
        if lane is None:
            checker.check(f"SRAM {name}", False, "belongs to no deskew buffer")
            continue
        lane = int(lane.group(1))
        column_x = um(core.xMin()) + rx_width + lane * (um(box.getDX()) + gap)
        checker.check(f"SRAM {name} column", abs(um(box.xMin()) - column_x) < 0.5,
                      f"x = {um(box.xMin()):.2f} um, lane {lane} column at {column_x:.2f} um")
        north = um(box.yMax()) > um(core.yMin()) + um(core.dy()) / 2
        orientation = inst.getOrient()
        if north:
            placed = abs(um(box.yMax()) - (um(core.yMax()) - pin_strip)) < 0.5
            checker.check(f"SRAM {name} row", placed and orientation == "R0",
                          f"north row, {orientation}, top at {um(box.yMax()):.2f} um "
                          f"(target R0, {pin_strip:g} um below the core's top)")
        else:
            placed = box.yMin() == core.yMin()
            checker.check(f"SRAM {name} row", placed and orientation == "MX",
                          f"south row, {orientation}, bottom at {um(box.yMin()):.2f} um "
                          f"(target MX, on the core's south edge)")
        checker.check(f"SRAM {name} status", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                      inst.getPlacementStatus())

    # Keep-outs
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]

    def covered(x0, y0, x1, y1):
        return any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages)

    def overlapping_cells(x0, y0, x1, y1):
        found = []
        for inst in cells:
            box = inst.getBBox()
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                found.append(inst.getName())
        return found

    halo_dbu = round(halo * dbu)
    for inst in srams:
        box = inst.getBBox()
        x0 = max(box.xMin() - halo_dbu, core.xMin())
        y0 = max(box.yMin() - halo_dbu, core.yMin())
        x1 = min(box.xMax() + halo_dbu, core.xMax())
        y1 = min(box.yMax() + halo_dbu, core.yMax())
        inside = overlapping_cells(x0, y0, x1, y1)
        checker.check(f"keep-out {inst.getName()}", covered(x0, y0, x1, y1) and not inside,
                      f"{halo:g} um halo {'blocked' if covered(x0, y0, x1, y1) else 'NOT blocked'}, "
                      f"{len(inside)} cells inside")

    corridor_x = number(settings, "LINK_CORRIDOR_X")
    corridor_half = number(settings, "LINK_CORRIDOR_WIDTH") / 2
    cx0 = round((corridor_x - corridor_half) * dbu)
    cx1 = round((corridor_x + corridor_half) * dbu)
    inside = overlapping_cells(cx0, die.yMin(), cx1, die.yMax())
    checker.check("corridor placement", covered(cx0, core.yMin(), cx1, core.yMax()) and not inside,
                  f"x {corridor_x - corridor_half:g} to {corridor_x + corridor_half:g} um, "
                  f"{len(inside)} cells inside")
    metal4 = [obstruction.getBBox() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None
              and obstruction.getBBox().getTechLayer().getName() == "Metal4"]
    blocked = any(b.xMin() <= cx0 and b.xMax() >= cx1 and b.yMin() <= core.yMin() and b.yMax() >= core.yMax()
                  for b in metal4)
    corridor_metal4 = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    on_metal4 = "Metal4" in (via.getBottomLayer().getName(), via.getTopLayer().getName())
                else:
                    on_metal4 = layer is not None and layer.getName() == "Metal4"
                if on_metal4 and box.xMin() < cx1 and cx0 < box.xMax():
                    corridor_metal4 += 1
    checker.check("corridor Metal4", blocked and corridor_metal4 == 0,
                  f"routing blockage {'present' if blocked else 'missing'}, "
                  f"{corridor_metal4} supply shapes on Metal4 in the corridor")

    # Pins
    north_layer, side_layer = settings.get("LINK_PIN_LAYERS", "").split()
    channel_bottom = um(core.yMin()) + 136.97
    channel_top = um(core.yMax()) - pin_strip - 136.97
    wrong_side = []
    unplaced = []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
            continue
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = um((box.xMin() + box.xMax()) / 2)
        y = um((box.yMin() + box.yMax()) / 2)
        if name.startswith("rxc_"):
            good = box.xMin() == die.xMin() and channel_bottom <= y <= channel_top and layer == side_layer
        elif name.startswith("txb_"):
            good = box.xMax() == die.xMax() and layer == side_layer
        else:
            good = box.yMax() == die.yMax() and layer == north_layer
            if name == "link_clk":
                good = good and abs(x - corridor_x) <= corridor_half
        if not good:
            wrong_side.append(f"{name} ({x:.1f}, {y:.1f}, {layer})")
    checker.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    checker.check("pin sides", not wrong_side, f"{len(wrong_side)} off their side {wrong_side[:5]}")
    checker.check("supply pins", supply_layers == {"TopMetal1"}, f"on {sorted(supply_layers)}, target TopMetal1")

    # TopMetal1 use: most tracks stay free for the top
    strap_width = 0.0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if not box.isVia() and layer is not None and layer.getName() == "TopMetal1" \
                        and box.getDY() > box.getDX():
                    strap_width += um(box.getDX()) + 2 * 1.64
    used = 100 * strap_width / um(die.dx())
    checker.check("TopMetal1 straps", 0 < used <= 25, f"{used:.1f}% of the width taken with spacing, at most 25%")

    # Scan
    chains = int(number(settings, "LINK_SCAN_CHAINS"))
    scan_in = settings.get("LINK_SCAN_IN")
    scan_out = settings.get("LINK_SCAN_OUT")
    scan_enable = settings.get("LINK_SCAN_ENABLE")
    first_stage = settings.get("LINK_SYNC_FIRST_STAGE")
    flops = [inst for inst in cells if inst.getMaster().isSequential()]
    scan_flops = {inst.getName() for inst in flops if inst.findITerm("SCD") is not None}
    plain = [inst.getName() for inst in flops
             if inst.getName() not in scan_flops and inst.getMaster().getName().startswith("sg13g2_df")]
    checker.check("scan flops", not plain and scan_flops, f"{len(scan_flops)} scan flops, {len(plain)} plain")
    seen = set()
    lengths = []
    for k in range(chains):
        tail = block.findBTerm(f"{scan_out}[{k}]")
        if tail is None:
            checker.check(f"chain {k}", False, f"port {scan_out}[{k}] missing")
            continue
        source = source_of(tail.getNet())
        order = []
        while isinstance(source, odb.dbITerm) and source.getInst().getName() in scan_flops \
                and source.getInst().getName() not in seen:
            inst = source.getInst()
            seen.add(inst.getName())
            order.append(inst.getName())
            source = source_of(inst.findITerm("SCD").getNet())
        head = source.getName() if isinstance(source, odb.dbBTerm) else None
        ends_on_sync = bool(order) and fnmatch.fnmatchcase(order[0], first_stage)
        lengths.append(len(order))
        checker.check(f"chain {k}", head == f"{scan_in}[{k}]" and order and not ends_on_sync,
                      f"{len(order)} flops from {head} to {scan_out}[{k}]"
                      f"{', ends on a synchronizer first stage' if ends_on_sync else ''}")
    missing = scan_flops - seen
    checker.check("chain coverage", not missing, f"{len(missing)} scan flops on no chain")
    if lengths:
        checker.check("chain balance", max(lengths) - min(lengths) <= max(2, 0.1 * max(lengths)),
                      f"lengths {min(lengths)} to {max(lengths)}")

    enable_port = block.findBTerm(scan_enable)
    off_enable = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName() in scan_flops or master.startswith("sg13g2_slgcp"):
            source = source_of(inst.findITerm("SCE").getNet())
            if not isinstance(source, odb.dbBTerm) or source.getName() != scan_enable:
                off_enable.append(inst.getName())
    checker.check("scan enable", enable_port is not None and not off_enable,
                  f"{len(off_enable)} flops or clock gates not on {scan_enable} {off_enable[:3]}")


if __name__ == "__main__":
    sys.exit(main())
