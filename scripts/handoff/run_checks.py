#!/usr/bin/env python3
"""Checks of the hand-off folder, each in its own session, written to CHECKS.txt; with --bad, each on a bad input"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("jbr_link", "coiba_jbr")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SUPPLY_LAYERS = {"jbr_link": "TopMetal1", "coiba_jbr": "TopMetal2"}
STA = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "2"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2"]


class Checks:
    def __init__(self, args):
        self.args = args
        self.scripts = os.path.dirname(os.path.abspath(__file__))
        self.session = os.path.join(args.work, "session")
        self.logs = os.path.join(args.work, "bad" if args.bad else "checks")
        os.makedirs(self.session, exist_ok=True)
        os.makedirs(self.logs, exist_ok=True)
        self.results = []

    def run(self, name, command, env=None):
        """Runs one check; gives its verdict and its output"""
        merged = dict(os.environ, **(env or {}))
        try:
            done = subprocess.run(command, cwd=self.session, env=merged, capture_output=True, text=True,
                                  timeout=self.args.timeout)
            output = done.stdout + done.stderr
            status = done.returncode
        except subprocess.TimeoutExpired:
            output, status = f"timed out after {self.args.timeout} s\n", 1
        except OSError as error:
            output, status = f"cannot run {command[0]}: {error}\n", 1
        with open(os.path.join(self.logs, f"{name}.log"), "w") as stream:
            stream.write(output)
        return status == 0, output

    def record(self, name, passed, output):
        self.results.append((name, passed, output))
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {last}", flush=True)

    # The checks, each on the files named
    def lef_gds(self, level, lef, gds):
        return self.run(f"lef_gds_{level}", ["klayout", "-b", "-r", os.path.join(self.scripts, "check_lef_gds.py"),
                                             "-rd", f"lef={lef}", "-rd", f"gds={gds}", "-rd", f"map={self.args.map}",
                                             "-rd", f"supply_layer={SUPPLY_LAYERS[level]}"])

    def abstract(self, delivered):
        return self.run("abstract_jbr_link", [sys.executable, os.path.join(self.scripts, "check_abstract.py"),
                                              "--delivered", delivered, "--top-logs", self.args.top_logs,
                                              "--link-view", self.args.link_view])

    def liberty(self, level, corner, path):
        return self.run(f"liberty_{level}_{corner}", STA + [os.path.join(self.scripts, "check_liberty.tcl")],
                        {"HANDOFF_LIBERTY": path, "HANDOFF_CELL": level,
                         "HANDOFF_VOLTAGE": self.args.voltage[corner]})

    def corners(self, level, slow, typ, fast):
        return self.run(f"liberty_corners_{level}", [sys.executable, os.path.join(self.scripts, "check_liberty_corners.py"),
                                                      "--slow", slow, "--typ", typ, "--fast", fast])

    def sdc(self, level, mode, corner, path, folder):
        """Strict reading of a delivered SDC, whose port slacks must then equal the project SDC's"""
        liberty = self.args.liberty[corner]
        if level == "coiba_jbr":
            liberty = f"{liberty} {folder}/lib/jbr_link_{corner}.lib"
        name = f"sdc_{level}_{mode}_{corner}"
        env = {"HANDOFF_SDC": path, "HANDOFF_NETLIST": f"{folder}/verilog/{level}.v", "HANDOFF_DESIGN": level,
               "HANDOFF_LIBERTY": liberty, "HANDOFF_SPEF": f"{folder}/spef/{level}_{corner}.spef",
               "HANDOFF_STRICT": self.args.strict}
        command = STA + [os.path.join(self.scripts, "check_sdc.tcl")]
        passed, output = self.run(name, command, env)
        if not passed:
            return passed, output
        project = dict(env, HANDOFF_SDC=os.path.join(self.args.root, f"constraints/{level}/{mode}.sdc"),
                       HANDOFF_PROJECT="1", PROJECT_ROOT=self.args.root,
                       HANDOFF_ODB=self.args.link_odb if level == "jbr_link" else self.args.top_odb)
        same, reference = self.run(f"{name}_project", OPENROAD + [os.path.join(self.scripts, "check_sdc.tcl")], project)
        ours, theirs = port_slacks(output), port_slacks(reference)
        lines = [f"port slack {key}: {ours.get(key)} here, {theirs.get(key)} with the project's SDC"
                 for key in sorted(set(ours) | set(theirs))]
        differ = [key for key in set(ours) | set(theirs)
                  if ours.get(key) is None or theirs.get(key) is None or
                  (ours[key] != theirs[key] and ("none" in (ours[key], theirs[key]) or
                                                 abs(float(ours[key]) - float(theirs[key])) > 0.001))]
        output += "\n".join(lines) + "\n"
        if not same or not ours or differ:
            return False, output + (f"SDC FAIL: {path}: the port slacks differ from the project's SDC's "
                                    f"({', '.join(sorted(differ)) or 'it could not be timed'})\n")
        return True, output + f"SDC PASS: {path} times the ports as the project's SDC does\n"

    def layout(self, level, run, gds):
        odb = self.args.link_odb if level == "jbr_link" else self.args.top_odb
        return self.run(f"layout_{level}", [sys.executable, os.path.join(self.scripts, "check_layout.py"),
                                            "--run", run, "--name", level, "--files", f"gds={gds}", f"odb={odb}"])

    def good(self):
        folder = self.args.folder
        for level in LEVELS:
            self.record(f"lef_gds_{level}", *self.lef_gds(level, f"{folder}/lef/{level}.lef", f"{folder}/gds/{level}.gds"))
        self.record("abstract_jbr_link", *self.abstract(f"{folder}/lef/jbr_link.lef"))
        for level in LEVELS:
            for corner in CORNERS:
                self.record(f"liberty_{level}_{corner}", *self.liberty(level, corner, f"{folder}/lib/{level}_{corner}.lib"))
        for level in LEVELS:
            self.record(f"liberty_corners_{level}", *self.corners(level, *(f"{folder}/lib/{level}_{corner}.lib"
                                                                           for corner in CORNERS)))
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    self.record(f"sdc_{level}_{mode}_{corner}",
                                *self.sdc(level, mode, corner, f"{folder}/sdc/{level}_{mode}_{corner}.sdc", folder))
        for level in LEVELS:
            self.record(f"layout_{level}", *self.layout(level, os.path.join(self.args.signoff, level),
                                                        f"{folder}/gds/{level}.gds"))

        failed = [name for name, passed, _ in self.results if not passed]
        with open(os.path.join(folder, "CHECKS.txt"), "w") as stream:
            stream.write(f"Hand-off checks: {len(self.results) - len(failed)} of {len(self.results)} passed\n\n")
            for name, passed, output in self.results:
                stream.write(f"{'PASS' if passed else 'FAIL'}  {name}\n")
                stream.write("".join(f"    {line}\n" for line in output.strip().splitlines()) + "\n")
        print(f"handoff-check: {len(self.results) - len(failed)} of {len(self.results)} passed"
              + (f"; failed: {' '.join(failed)}" if failed else ""))
        return not failed

    # Bad inputs, made from the delivered files; each check must fail for the reason given
    def bad(self):
        folder = self.args.folder
        cases = os.path.join(self.args.work, "bad", "inputs")
        os.makedirs(cases, exist_ok=True)

        def derive(source, name, change):
            with open(source) as stream:
                text = stream.read()
            changed = change(text)
            if changed == text:
                sys.exit(f"handoff-bad: the change for {name} found nothing to change in {source}")
            path = os.path.join(cases, name)
            with open(path, "w") as stream:
                stream.write(changed)
            return path

        top_lef = f"{folder}/lef/coiba_jbr.lef"
        top_gds = f"{folder}/gds/coiba_jbr.gds"
        outline = derive(top_lef, "outline.lef",
                         lambda text: re.sub(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 1:.3f} BY", text, 1))
        moved = derive(top_lef, "moved_pin.lef", move_first_signal_pin)
        changed = derive(f"{folder}/lef/jbr_link.lef", "jbr_link.lef", lambda text: text.replace("END jbr_link", "END jbr_link ", 1))
        syntax = derive(f"{folder}/lib/jbr_link_slow.lib", "syntax.lib",
                        lambda text: text.replace("cell (", "cell ( (", 1))
        corner = derive(f"{folder}/lib/coiba_jbr_fast.lib", "corner.lib",
                        lambda text: re.sub(r"nom_voltage\s*:\s*[\d.]+", "nom_voltage : 1.08", text, 1))
        unmatched = derive(f"{folder}/sdc/jbr_link_func_slow.sdc", "unmatched.sdc",
                           lambda text: text + "set_false_path -from [get_ports {no_such_port}]\n")
        reference = derive(f"{folder}/sdc/coiba_jbr_func_slow.sdc", "reference.sdc",
                           lambda text: text + "set_input_delay 1.0 -clock [get_clocks {link_clk}] -reference_pin "
                                               "[get_pins {no_pin/CLK}] [get_ports {sysref}]\n")
        shifted = derive(f"{folder}/sdc/jbr_link_func_slow.sdc", "shifted.sdc",
                         lambda text: re.sub(r"^set_input_delay (\S+)",
                                             lambda m: f"set_input_delay {float(m.group(1)) + 0.5:.4f}", text, flags=re.M))
        missing = os.path.join(cases, "no_run")
        shutil.rmtree(missing, ignore_errors=True)
        os.makedirs(missing)
        failing = os.path.join(cases, "lvs_failed")
        os.makedirs(failing, exist_ok=True)
        with open(os.path.join(self.args.root, "tests/cases/handoff/report_lvs_failed.json")) as stream:
            report = json.load(stream)
        with open(os.path.join(failing, "report.json"), "w") as stream:
            json.dump(report, stream)
        other = os.path.join(cases, "other_layout")
        os.makedirs(other, exist_ok=True)
        report["checks"]["lvs"]["status"] = "pass"
        for item in report["checks"]["lvs"]["items"]:
            item["status"] = "pass"
        with open(os.path.join(other, "report.json"), "w") as stream:
            json.dump(report, stream)

        expectations = [
            ("lef_gds outline", self.lef_gds("coiba_jbr", outline, top_gds), "LEF FAIL", "outline: LEF coiba_jbr"),
            ("lef_gds moved pin", self.lef_gds("coiba_jbr", moved, top_gds), "LEF FAIL", "is not all pin shape in the GDS"),
            ("abstract changed", self.abstract(changed), "ABSTRACT FAIL", "differs from"),
            ("liberty syntax", self.liberty("jbr_link", "slow", syntax), "LIBERTY FAIL", "syntax error"),
            ("liberty corner", self.liberty("coiba_jbr", "fast", corner), "LIBERTY FAIL", "nom_voltage 1.08 V"),
            ("liberty corners, slow model as fast", self.corners("jbr_link", f"{folder}/lib/jbr_link_slow.lib",
                                                                 f"{folder}/lib/jbr_link_typ.lib",
                                                                 f"{folder}/lib/jbr_link_slow.lib"),
             "LIBERTY-CORNERS FAIL", "are not faster"),
            ("sdc unmatched", self.sdc("jbr_link", "func", "slow", unmatched, folder), "SDC FAIL", "no_such_port"),
            ("sdc reference pin", self.sdc("coiba_jbr", "func", "slow", reference, folder), "SDC FAIL", "uses -reference_pin"),
            ("sdc shifted delays", self.sdc("jbr_link", "func", "slow", shifted, folder), "SDC FAIL",
             "the port slacks differ"),
            ("sdc project file", self.sdc("jbr_link", "func", "slow", os.path.join(self.args.root, "constraints/jbr_link/func.sdc"),
                                          folder), "SDC FAIL", "uses source"),
            ("layout no report", self.layout("jbr_link", missing, f"{folder}/gds/jbr_link.gds"), "LAYOUT FAIL",
             "there is no sign-off report"),
            ("layout lvs failed", self.layout("jbr_link", failing, f"{folder}/gds/jbr_link.gds"), "LAYOUT FAIL", "lvs is fail"),
            ("layout other gds", self.layout("jbr_link", other, f"{folder}/gds/jbr_link.gds"), "LAYOUT FAIL",
             "is not the gds that sign-off read"),
        ]
        wrong = 0
        for name, (passed, output), verdict, reason in expectations:
            lines = [line for line in output.splitlines() if line.startswith(verdict)]
            if passed or not lines or reason not in output:
                wrong += 1
                print(f"handoff-bad: {name} did not fail for its reason ({reason}):\n{output[-2000:]}")
            else:
                print(f"failed as it must: {name}: {lines[-1][:200]}")
        if wrong:
            print(f"handoff-bad: {wrong} of {len(expectations)} bad inputs were not caught")
            return False
        print(f"handoff-bad: each check failed on its bad input ({len(expectations)} cases)")
        return True


def port_slacks(output):
    return {f"{words[1]} {words[2]}": words[3] for words in
            (line.split() for line in output.splitlines() if line.startswith("PORT "))}


def move_first_signal_pin(text):
    """The first signal pin's shapes moved 5 um along its edge"""
    match = re.search(r"^\s*PIN (\S+)\n(?:(?!^\s*END \1).)*?USE SIGNAL.*?^\s*END \1\s*$", text, re.M | re.S)
    if not match:
        return text
    block = match.group(0)
    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                   lambda m: "RECT " + " ".join(f"{float(value) + 5 * (index % 2):.3f}"
                                                for index, value in enumerate(m.groups())), block)
    return text.replace(block, moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's run folders, one a level")
    parser.add_argument("--link-odb", required=True, help="the database that the partition's views come from")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-logs", required=True, help="the top flow's logs, which name the abstract it read")
    parser.add_argument("--link-view", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--strict", required=True)
    parser.add_argument("--liberty", nargs=3, metavar=("SLOW", "TYP", "FAST"), required=True)
    parser.add_argument("--voltage", nargs=3, metavar=("SLOW", "TYP", "FAST"), required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    args.liberty = dict(zip(CORNERS, args.liberty))
    args.voltage = dict(zip(CORNERS, args.voltage))

    checks = Checks(args)
    sys.exit(0 if (checks.bad() if args.bad else checks.good()) else 1)


if __name__ == "__main__":
    main()
