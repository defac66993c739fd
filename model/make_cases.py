"""Write the test vectors under tests/cases/ from the link model."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from .harness import Scenario, check_frames, run
from .latency import input_emb_start, output_position
from .link import CGS, STATUS_FIELDS
from .params import ParamSet
from .tx204c import Frames

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")
GENERATOR = "model/make_cases.py"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

SCENARIOS = {
    "link_default": Scenario(
        params=ParamSet(), cycles=460, arrival=(3, 9), sync_low=((0, 150),), seed=11),
    "link_f3_e3": Scenario(
        params=ParamSet(f=3, k=32, e=3, m=6, n=16, n_prime=16, s=1, offset=40),
        cycles=640, arrival=(10, 27), sync_low=((0, 380),), seed=12),
    "link_scrambled": Scenario(
        params=ParamSet(scr=1), cycles=460, arrival=(3, 9), sync_low=((0, 150),), seed=13),
    # PHY words off the block boundary, lane 1 takes block lock about 80 cycles after lane 0
    "link_offset": Scenario(
        params=ParamSet(f=3, k=32, e=3, m=8, n=12, n_prime=12, s=1, offset=41),
        cycles=900, arrival=(5, 20), word_offset=(17, 40), sync_low=((0, 10),), seed=14),
    # invalid header and CRC bit on lane 0, an EoEMB miss that masks lane 1 in DATA, and after the
    # automatic ILAS a SYNC~ request
    "link_mask": Scenario(
        params=ParamSet(), cycles=820, arrival=(3, 9), word_offset=(5, 0), sync_low=((0, 150), (720, 728)), seed=15,
        errors=({300: {"header11"}, 352: {"sync"}}, {470: {"sync"}})),
    # lanes at phases 13 and 17 with R = 16: both lanes released and SYNC~ high, but the offset
    # fault holds the link in CGS for the whole case
    "link_fault": Scenario(
        params=ParamSet(), cycles=600, arrival=(13, 17), sync_low=((0, 10),), seed=16),
}

# cases in which the link must never leave CGS
HELD = ("link_fault",)

def force_replacements(scenario):
    """Frames whose scrambled 204B octets hit 0xFC and 0x7C at chosen frame and multiframe ends.

    The 204B scrambler feeds back bits 14 and 15 octet-bits back, so the feedback on an octet
    depends only on earlier octets and the data that gives a wanted scrambled octet can be
    solved for one octet at a time.
    """
    p = scenario.params
    first = run(scenario)
    decoded, problems = check_frames(first)
    if problems:
        raise RuntimeError(f"baseline run fails: {problems[:3]}")
    q = output_position(p.e, p.offset, scenario.lemc, decoded.data_cycle)
    start = input_emb_start(p.e, p.offset, scenario.lemc, first.lane_start(0), decoded.data_cycle)
    first_frame = first.block_at(0, start) // p.emb_blocks * p.frames_per_emb + 4 * q // p.f

    kf = p.k * p.f
    frames = Frames(p, seed=scenario.seed)
    wanted = {}
    for lane in range(4):
        # frame ends: 0xFC, one 0x7C that must stay data, one 0xFC mid-frame
        for frame in range(lane, 2 * p.k, 3):
            wanted[(lane, frame * p.f + p.f - 1)] = 0xFC
        wanted[(lane, (4 + lane) * p.f + p.f - 1)] = 0x7C
        wanted[(lane, (8 + lane) * p.f + 1)] = 0xFC
        # multiframe ends: 0x7C, and 0xFC that must stay data on lanes 2 and 3
        wanted[(lane, kf - 1)] = 0x7C if lane < 2 else 0xFC
        wanted[(lane, 2 * kf - 1)] = 0x7C

    count = len(decoded.frames) * p.f
    for lane in range(4):
        history = 0
        for u in range(count):
            frame = first_frame + u // p.f
            offset = lane * p.f + u % p.f
            data = frames.octets(frame)[offset]
            feedback = 0
            for i in range(7, -1, -1):
                back = 7 - i
                # bit n-14 and n-15 of the scrambled stream, all in earlier octets
                feedback |= (((history >> (13 - back)) & 1) ^ ((history >> (14 - back)) & 1)) << i
            target = wanted.get((lane, u))
            if target is not None:
                data = target ^ feedback
                frames.overrides[(frame, offset)] = data
            scrambled = data ^ feedback
            history = ((history << 8) | scrambled) & 0x7FFF
    return frames


def force_repeats(scenario):
    """Frames whose last octet repeats the previous frame's, for replacement without scrambling.

    The first data frame repeats the frame before it, which the receiver never saw, and must
    stay data. Frames 4 to 7 end alike, so 5 and 7 become /F/ and 6 stays data. Frames K-3 to K
    end alike too, giving /F/, /A/ at the multiframe end, then data.
    """
    p = scenario.params
    first = run(scenario)
    decoded, problems = check_frames(first)
    if problems:
        raise RuntimeError(f"baseline run fails: {problems[:3]}")
    q = output_position(p.e, p.offset, scenario.lemc, decoded.data_cycle)
    start = input_emb_start(p.e, p.offset, scenario.lemc, first.lane_start(0), decoded.data_cycle)
    first_frame = first.block_at(0, start) // p.emb_blocks * p.frames_per_emb + 4 * q // p.f

    frames = Frames(p, seed=scenario.seed)
    for lane in range(4):
        offset = lane * p.f + p.f - 1
        for frame in (0, 5, 6, 7, p.k - 2, p.k - 1, p.k, p.k + 2 + lane):
            absolute = first_frame + frame
            frames.overrides[(absolute, offset)] = frames.octets(absolute - 1)[offset]
    return frames


def vector_text(name, scenario, frames=None):
    result = run(scenario, frames)
    decoded, problems = check_frames(result)
    if name in HELD:
        out = result.pins_out
        released = [c for c, o in enumerate(out) if all(o.lane_valid)]
        if not released or any(o.tx_state != CGS for o in out) or not out[-1].offset_fault:
            raise RuntimeError(f"{name}: the model does not hold the link in CGS with both lanes released")
    elif problems:
        raise RuntimeError(f"{name}: model run fails its own check: {problems[:3]}")
    p = scenario.params
    lines = [
        f"# generated by {GENERATOR} from the link model ({name}); do not edit",
        f"# set F={p.f} K={p.k} E={p.e} SCR={p.scr} M={p.m} N={p.n} N'={p.n_prime} S={p.s} "
        f"DID={p.did} BID={p.bid} CS={p.cs} HD={p.hd} R={p.offset} WINDOW_NIBBLES={scenario.window}",
        f"# cfg_* static at this set from cycle 0, cfg_load 0; lemc_start at {scenario.lemc} + n*{p.emb_blocks}; "
        f"the last bit of block 0 of lane 0 and lane 1 at c_L + {scenario.arrival[0]} and c_L + {scenario.arrival[1]}; "
        f"PHY words start {scenario.word_offset[0]} and {scenario.word_offset[1]} bits into a block",
        f"# cycle 0 is the first cycle after link_rst_n is released; txb words of cycles 0..3 come from the "
        f"pipeline's reset state and are not defined, compare from cycle 4; sts_* are defined from cycle 0; "
        + (f"both lanes released from cycle {released[0]}, held in CGS by the offset fault" if name in HELD else
           f"ILAS from cycle {decoded.ilas_cycle}, user data from cycle {decoded.data_cycle}"),
        "# cycle lemc_start lmfc_start sync_n rxc_l0_block rxc_l1_block txb_l0_data txb_l1_data txb_l2_data "
        "txb_l3_data sts_" + " sts_".join(STATUS_FIELDS) + " sts_tx_state (2-bit sts in binary, lane 1 first)",
    ]
    for cycle, (pins, out) in enumerate(zip(result.pins_in, result.pins_out)):
        status = " ".join(f"{int(getattr(out, name)[1])}{int(getattr(out, name)[0])}" for name in STATUS_FIELDS)
        lines.append(
            f"{cycle:04d} {pins.lemc_start} {pins.lmfc_start} {pins.sync_n} "
            f"{pins.rxc[0]:017x} {pins.rxc[1]:017x} " + " ".join(f"{w:010x}" for w in out.txb)
            + f" {status} {out.tx_state}")
    return "\n".join(lines) + "\n", decoded


def case_frames(scenario):
    if scenario in (SCENARIOS[name] for name in HELD):
        return None
    return force_replacements(scenario) if scenario.params.scr else force_repeats(scenario)


def sram_stub():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                       "verilog", SRAM + ".v")
    with open(kit) as handle:
        text = handle.read()
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M)
    if not declarations:
        raise RuntimeError(f"no ports found in {kit}")
    ports = ",\n  ".join(" ".join(part for part in d if part) for d in declarations)
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, "sram_stub.v")
    with open(path, "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {SRAM} (\n  {ports}\n);\nendmodule\n")
    return path


def write_netlists():
    """Small Yosys netlists for scripts/latency_bounds.py, generic and mapped to IHP cells."""
    if shutil.which("yosys") is None:
        raise RuntimeError("yosys is not on PATH")
    stub = sram_stub()
    liberty = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                           "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    jobs = [
        ("latency_good", "latency_good.json", "proc; flatten; opt"),
        ("latency_bad", "latency_bad.json", "proc; flatten; opt"),
        ("latency_good", "latency_good_ihp.json",
         f"synth -top latency_good -flatten; dfflibmap -liberty {liberty}; abc -liberty {liberty}; opt_clean"),
    ]
    paths = []
    for top, output, passes in jobs:
        raw = os.path.join(BUILD, output)
        source = os.path.join(CASES, top + ".sv")
        script = (f"read_liberty -lib {liberty}; read_verilog -lib {stub}; read_slang {source} --top {top}; "
                  f"hierarchy -top {top}; {passes}; write_json {raw}")
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(raw) as handle:
            netlist = json.load(handle)
        used = {cell["type"] for cell in netlist["modules"][top]["cells"].values()}
        modules = {name: module for name, module in netlist["modules"].items() if name == top or name in used}
        for module in modules.values():
            module.pop("netnames", None)
            if module is not modules[top]:
                module["attributes"] = {"blackbox": "00000000000000000000000000000001"}
            for cell in module.get("cells", {}).values():
                cell.pop("attributes", None)
                if not cell["type"].startswith("$"):
                    cell.pop("parameters", None)
        compact = {"creator": netlist.get("creator", ""),
                   "generator": f"{GENERATOR} from tests/cases/{top}.sv with yosys: {passes.replace(liberty, 'LIBERTY')}",
                   "modules": modules}
        path = os.path.join(CASES, output)
        with open(path, "w") as handle:
            json.dump(compact, handle, separators=(",", ":"))
            handle.write("\n")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", action="store_true",
                        help="write only the latency netlists and the SRAM stub (needs yosys)")
    parser.add_argument("--stub", action="store_true", help="write only the SRAM stub under build/model")
    args = parser.parse_args()

    if args.stub:
        print(sram_stub())
        return 0
    if args.netlists:
        for path in write_netlists():
            print(path)
        return 0

    os.makedirs(CASES, exist_ok=True)
    for name, scenario in SCENARIOS.items():
        text, decoded = vector_text(name, scenario, case_frames(scenario))
        path = os.path.join(CASES, name + ".hex")
        with open(path, "w") as handle:
            handle.write(text)
        if name in HELD:
            print(f"{path}: {scenario.cycles} cycles, held in CGS")
        else:
            print(f"{path}: {scenario.cycles} cycles, {len(decoded.frames)} frames checked, "
                  f"data from cycle {decoded.data_cycle}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
