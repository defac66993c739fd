#!/usr/bin/env python3
"""Partition utilization: standard cells without fill (spacer) and tap cells, plus SRAMs, over the core.

Run inside OpenROAD:
    openroad -exit -no_init -python scripts/utilization.py --odb 6_final.odb --target 53 --window 2 --srams 4
"""

import argparse
import os
import sys

import odb

LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True)
    args = parser.parse_args()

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
    units = block.getDbUnitsPerMicron()

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    if core_area <= 0:
        fail("the database has no core area")

    # Cells by kind
    cell_area = 0.0
    sram_area = 0.0
    cells = 0
    srams = 0
    left_out = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            sram_area += area
            srams += 1
        elif master.getType() in LEFT_OUT:
            left_out += 1
        else:
            cell_area += area
            cells += 1
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, for example {unplaced[:3]}")
    if srams != args.srams:
        fail(f"{srams} SRAMs in the database, {args.srams} expected")

    routed = any(net.getWire() is not None for net in block.getNets())
    utilization = 100 * (cell_area + sram_area) / core_area
    low = args.target - args.window
    high = args.target + args.window
    passed = low <= utilization <= high

    print(f"{args.odb} ({'routed' if routed else 'not routed: the target applies to the routed partition'})")
    print(f"standard cells {cells}, {cell_area:.0f} um2 ({left_out} fill and tap cells left out)")
    print(f"SRAMs {srams}, {sram_area:.0f} um2")
    print(f"core {core_area:.0f} um2")
    print(f"utilization {utilization:.2f}% (target {args.target:g}% within {args.window:g} points)")
    if not passed:
        print(f"utilization {utilization:.2f}% is outside {low:g}% to {high:g}%")
    print(f"UTILIZATION {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


main()
