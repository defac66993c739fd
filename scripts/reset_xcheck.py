#!/usr/bin/env python3
"""Four-state reset check of coiba_jbr or jbr_link in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

from scan_shift import delayed_cell_models

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"coiba_jbr": "design.json", "jbr_link": "designs/jbr_link.json"}
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIMULATION_TIMEOUT = 600

# Icarus prints this for every cell of the kit's models, which have such paths
# in their specify blocks. Specify blocks are not simulated here.
MODEL_NOISE = "sorry: ifnone with an edge-sensitive path is not supported"


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set, so the cell and SRAM models cannot be found")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        libs / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"model {model} is missing")
    return models


def kit_liberty():
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    return [
        pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        pdk / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib",
    ]


def design_files(top):
    description = json.loads((ROOT / DESIGNS[top]).read_text())
    files = [ROOT / name for name in description["files"]]
    for path in files:
        if not path.is_file():
            fail(f"RTL file {path} is missing")
    return files


def run(command, log, timeout=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


# The RTL as Yosys elaborates it, with processes turned into plain logic.
# Used where Icarus cannot read the SystemVerilog itself.
def elaborate(top, files, out):
    netlist = out / f"{top}_elaborated.v"
    script = out / f"{top}_elaborate.ys"
    lines = [f"read_liberty -lib {lib}" for lib in kit_liberty()]
    lines += [
        f"read_slang --threads 4 --top {top} --ignore-assertions " + " ".join(str(f) for f in files),
        f"hierarchy -check -top {top}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    result = run(["yosys", "-q", "-s", str(script)], out / f"{top}_elaborate.log")
    if result.returncode != 0 or not netlist.is_file():
        tail = "\n".join(result.stdout.splitlines()[-10:])
        fail(f"Yosys could not elaborate {top}:\n{tail}")
    return [netlist]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", choices=sorted(DESIGNS), required=True)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--elaborated", action="store_true",
                        help="simulate the RTL as elaborated by Yosys")
    source.add_argument("--netlist", nargs="+", type=Path,
                        help="gate netlists of the level and of any hardened level below it")
    source.add_argument("--sources", nargs="+", type=Path,
                        help="Verilog files in place of the RTL")
    parser.add_argument("--harness", type=Path,
                        help="testbench in place of tests/xcheck/TOP_xcheck.sv, its module named as the file")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "xcheck")
    parser.add_argument("--name", help="name of this run in the build folder")
    args = parser.parse_args()

    models = kit_models()
    harness = args.harness or ROOT / "tests" / "xcheck" / f"{args.top}_xcheck.sv"
    if not harness.is_file():
        fail(f"harness {harness} is missing")
    name = args.name or args.top
    out = args.out / name
    out.mkdir(parents=True, exist_ok=True)

    # design sources
    if args.netlist:
        design = args.netlist
        kind = "netlist"
    elif args.sources:
        design = args.sources
        kind = "sources"
    elif args.elaborated:
        design = elaborate(args.top, design_files(args.top), out)
        kind = "elaborated RTL"
    else:
        design = design_files(args.top)
        kind = "RTL"
    for path in design:
        if not path.is_file():
            fail(f"{path} is missing")

    # Gate netlists get flops with a clock-to-Q delay, as in the scan shift
    # check, because a clock tree of zero-delay buffers would race the data.
    if args.netlist:
        models = [delayed_cell_models(models[0], out)] + models[1:]

    # compile
    image = out / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", harness.stem,
               str(harness)] + [str(p) for p in design] + [str(p) for p in models]
    result = run(command, out / "compile.log")
    messages = [line for line in result.stdout.splitlines() if MODEL_NOISE not in line]
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in messages if "error:" in line or "Unknown module" in line]
        shown = "\n".join((errors or messages)[:20])
        fail(f"Icarus could not compile the {kind} of {args.top} ({len(errors)} errors, full log in "
             f"{out / 'compile.log'}):\n{shown}")

    # simulate
    result = run(["vvp", "-n", str(image)], out / "simulation.log", timeout=SIMULATION_TIMEOUT)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    passes = [line for line in lines if line.startswith("XCHECK PASS")]
    if failures:
        fail(f"{args.top} ({kind}): {failures[0][len('XCHECK FAIL '):]}")
    if result.returncode != 0 or not passes:
        fail(f"{args.top} ({kind}): the simulation ended without a result, see {out / 'simulation.log'}")
    print(f"reset_xcheck: PASS {args.top} ({kind}): {passes[0][len('XCHECK PASS '):]}")


if __name__ == "__main__":
    main()
