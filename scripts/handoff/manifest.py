#!/usr/bin/env python3
"""MANIFEST.csv of the hand-off folder: every file, what it is, the command and the run it comes from"""

import argparse
import csv
import datetime
import fnmatch
import hashlib
import os
import subprocess
import sys

CORNERS = {
    "slow": "slow corner (1.08 V, 125 C)",
    "typ": "typical corner (1.20 V, 25 C)",
    "fast": "fast corner (1.32 V, -40 C)",
}
MODES = {"func": "functional mode", "shift": "scan shift mode"}
LEVELS = {"jbr_link": "partition jbr_link", "coiba_jbr": "top coiba_jbr"}

# (pattern, what it is, command, source: link, top or project)
ENTRIES = [
    ("gds/jbr_link.gds", "{level} layout, routed, with its four SRAMs",
     "make gds-link (ORFS do-gds)", "link"),
    ("gds/coiba_jbr.gds", "{level} layout, merged with the routed partition GDS and its SRAMs",
     "make gds-top (ORFS do-gds, partition GDS merged)", "top"),
    ("lef/jbr_link.lef", "{level} abstract, the file the top is built on",
     "make views-link (flow/jbr_link/views.tcl, slow session)", "link"),
    ("lef/coiba_jbr.lef", "{level} abstract, signal pins on the west, east and north edges, supply pins on TopMetal2",
     "make handoff (scripts/handoff/physical_views.tcl, write_abstract_lef)", "top"),
    ("lib/jbr_link_*.lib", "{level} timing model at the {corner}",
     "make views-link (flow/jbr_link/views.tcl, one session for the corner)", "link"),
    ("lib/coiba_jbr_*.lib", "{level} timing model at the {corner}, partitions by their models",
     "make handoff (scripts/handoff/timing_views.tcl, one session for the corner)", "top"),
    ("spef/jbr_link_*.spef", "{level} parasitics for the {corner}",
     "make views-link (flow/jbr_link/views.tcl, one session for the corner)", "link"),
    ("spef/coiba_jbr_*.spef", "{level} parasitics for the {corner}, top wires only",
     "make handoff (scripts/handoff/timing_views.tcl, one session for the corner)", "top"),
    ("verilog/*_supply.v", "{level} netlist with scan stitched and supply pins",
     "make handoff (scripts/handoff/physical_views.tcl, write_verilog -include_pwr_gnd)", "level"),
    ("verilog/*.v", "{level} netlist with scan stitched, without supply pins",
     "make handoff (scripts/handoff/physical_views.tcl, write_verilog)", "level"),
    ("sdc/*.sdc", "{level} constraints, {mode} at the {corner}, standing alone",
     "make handoff (scripts/handoff/constraints.tcl on the final database and its SPEF)", "level"),
    ("grade/grade.tcl", "grade set-up script (flow/grade/grade.tcl)", "copied from the checkout", "project"),
    ("grade/grade.sdc", "grade derates and transition limits, generated", "make sdc (flow/grade/grade.tcl)",
     "project"),
    ("grade/clock_ndr.tcl", "clock trunk rule, generated", "make sdc (flow/grade/grade.tcl)", "project"),
    ("grade/grade.log", "log of the grade set-up", "make sdc (flow/grade/grade.tcl)", "project"),
    ("trunk/jbr_link_link_clk.txt", "{level} trunk-rule report of link_clk, in full",
     "make trunk-report-link (scripts/trunk_report.py), as check-trunk-link runs it", "link"),
    ("trunk/coiba_jbr_*.txt", "{level} trunk-rule report of {clock}, in full",
     "make trunk-report-top (scripts/trunk_report.py)", "top"),
    ("CHECKS.txt", "results of the hand-off checks", "make handoff-check (scripts/handoff/check_*)", "project"),
]


def expected():
    names = ["gds/jbr_link.gds", "gds/coiba_jbr.gds", "lef/jbr_link.lef", "lef/coiba_jbr.lef", "CHECKS.txt",
             "grade/grade.tcl", "grade/grade.sdc", "grade/clock_ndr.tcl", "grade/grade.log",
             "trunk/jbr_link_link_clk.txt", "trunk/coiba_jbr_link_clk.txt", "trunk/coiba_jbr_apb_clk.txt"]
    for level in LEVELS:
        names += [f"verilog/{level}.v", f"verilog/{level}_supply.v"]
        for corner in CORNERS:
            names += [f"lib/{level}_{corner}.lib", f"spef/{level}_{corner}.spef"]
            names += [f"sdc/{level}_{mode}_{corner}.sdc" for mode in MODES]
    return names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def checkout(path):
    """The git checkout that holds a build folder, found by name, since build/ may be a link"""
    folder = os.path.abspath(path)
    while folder != os.path.dirname(folder):
        if os.path.exists(os.path.join(folder, ".git")):
            break
        folder = os.path.dirname(folder)
    else:
        return path, "unknown", "unknown"
    head = subprocess.run(["git", "-C", folder, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", folder, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if head.returncode or status.returncode:
        return folder, "unknown", "unknown"
    changed = len(status.stdout.splitlines())
    return folder, head.stdout.strip(), "clean" if not changed else f"{changed} tracked files modified"


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{moment:%Y-%m-%d %H:%M} UTC"


def describe(text, name):
    stem = os.path.splitext(os.path.basename(name))[0]
    level = next((value for key, value in LEVELS.items() if stem.startswith(key)), "")
    words = stem.split("_")
    corner = next((CORNERS[word] for word in words if word in CORNERS), "")
    mode = next((MODES[word] for word in words if word in MODES), "")
    clock = "_".join(words[2:]) if name.startswith("trunk/") else ""
    return text.format(level=level, corner=corner, mode=mode, clock=clock)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--root", required=True)
    parser.add_argument("--link-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    args = parser.parse_args()

    runs = {}
    for key, odb in (("link", args.link_odb), ("top", args.top_odb)):
        folder, commit, tree = checkout(odb)
        runs[key] = (f"{odb} of {stamp(odb)}", commit, tree)
    folder, commit, tree = checkout(args.root)
    now = datetime.datetime.now(datetime.timezone.utc)
    runs["project"] = (f"make handoff in {folder}, {now:%Y-%m-%d %H:%M} UTC", commit, tree)
    print(f"MANIFEST: partition from {runs['link'][0]}; top from {runs['top'][0]}")

    files = []
    for base, _, names in os.walk(args.folder):
        for name in names:
            files.append(os.path.relpath(os.path.join(base, name), args.folder))
    files = sorted(name for name in files if name != "MANIFEST.csv")

    rows = []
    unknown = []
    for name in files:
        entry = next((entry for entry in ENTRIES if fnmatch.fnmatch(name, entry[0])), None)
        if entry is None:
            unknown.append(name)
            continue
        pattern, text, command, source = entry
        if source == "level":
            source = "link" if os.path.basename(name).startswith("jbr_link") else "top"
        run, commit, tree = runs[source]
        if source != "project" and command.startswith("make handoff"):
            project_run, commit, tree = runs["project"]
            run = f"{project_run}, from {run}"
        rows.append([name, describe(text, name), command, run, commit, tree, digest(os.path.join(args.folder, name))])
    missing = sorted(set(expected()) - set(files))
    if unknown or missing:
        print(f"MANIFEST FAIL: files without an entry {unknown}, entries without a file {missing}")
        sys.exit(1)

    with open(os.path.join(args.folder, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "what", "command", "run", "commit", "tree", "sha256"])
        writer.writerows(rows)
    print(f"MANIFEST: {len(rows)} files; checkout {runs['project'][1]} ({runs['project'][2]})")


if __name__ == "__main__":
    main()
