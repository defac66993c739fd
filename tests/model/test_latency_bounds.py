import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "latency_bounds.py")
CASES = os.path.join(ROOT, "tests", "cases")


def bounds(path, *extra):
    done = subprocess.run([sys.executable, SCRIPT, path, "--srams", "1", *extra], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def row(output, label):
    """Endpoints, shortest, longest, bound, endpoints over the bound and result of one path class."""
    for line in output.splitlines():
        if line.startswith(label):
            return tuple(line[len(label):].split()[:6])
    return None


def longest_path(output, label):
    lines = output.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.startswith(label) and lines[index + 1].strip().startswith("longest:"):
            return lines[index + 1].split(":", 1)[1].split(" -> ")
    return []


class LatencyBoundsTest(unittest.TestCase):
    def edited(self, name, edit):
        with open(os.path.join(CASES, name)) as handle:
            netlist = json.load(handle)
        edit(netlist)
        handle = tempfile.NamedTemporaryFile("w", suffix=".json", delete=False)
        json.dump(netlist, handle)
        handle.close()
        self.addCleanup(os.unlink, handle.name)
        return handle.name

    def test_good_netlists_pass(self):
        for name in ("latency_good.json", "latency_good_ihp.json"):
            with self.subTest(name):
                code, output = bounds(os.path.join(CASES, name))
                self.assertEqual(code, 0, output)
                self.assertEqual(row(output, "west pins -> SRAM A_DIN"), ("32", "3", "4", "4", "0", "PASS"))
                self.assertEqual(row(output, "read address -> SRAM -> east pins"),
                                 ("40", "9", "11", "12", "0", "PASS"))

    def test_extra_stage_fails(self):
        code, output = bounds(os.path.join(CASES, "latency_bad.json"))
        self.assertEqual(code, 1)
        self.assertEqual(row(output, "west pins -> SRAM A_DIN"), ("32", "4", "5", "4", "2", "FAIL"))
        self.assertIn("aligned_q[2]", longest_path(output, "west pins -> SRAM A_DIN"))

    def test_older_word_stage_fails(self):
        # only the bits taken from the older word are late, so the shortest path still meets the bound
        code, output = bounds(os.path.join(CASES, "latency_bad_previous.json"))
        self.assertEqual(code, 1)
        self.assertEqual(row(output, "west pins -> SRAM A_DIN"), ("32", "3", "5", "4", "2", "FAIL"))
        self.assertEqual(longest_path(output, "west pins -> SRAM A_DIN")[1:3], ["previous_q[0]", "previous_late_q[0]"])

    def test_read_bound_holds_the_longest_path(self):
        code, output = bounds(os.path.join(CASES, "latency_good.json"), "--read-bound", "10")
        self.assertEqual(code, 1)
        self.assertEqual(row(output, "read address -> SRAM -> east pins"), ("40", "9", "11", "10", "40", "FAIL"))

    def test_loops_count_no_stage(self):
        # the scrambler history and the disparity would add two stages if their loops counted
        code, output = bounds(os.path.join(CASES, "latency_good.json"))
        self.assertEqual(code, 0, output)
        self.assertIn("history_q (4)", output)
        self.assertIn("disparity_q (1)", output)
        self.assertNotIn("window_q (", output)
        self.assertNotIn("history_q", " ".join(longest_path(output, "read address -> SRAM -> east pins")))

    def test_unknown_cell_fails(self):
        def edit(netlist):
            cell = next(c for c in netlist["modules"]["latency_good"]["cells"].values() if c["type"] == "$xor")
            cell["type"] = "$mystery"
        code, output = bounds(self.edited("latency_good.json", edit))
        self.assertEqual(code, 1)
        self.assertIn("unknown cell type $mystery", output)

    def test_missing_sram_fails(self):
        def edit(netlist):
            cells = netlist["modules"]["latency_good"]["cells"]
            for name in [n for n, c in cells.items() if c["type"].startswith("RM_IHPSG13")]:
                del cells[name]
        code, output = bounds(self.edited("latency_good.json", edit))
        self.assertEqual(code, 1)
        self.assertIn("0 instances", output)

    def test_missing_path_fails(self):
        def edit(netlist):
            ports = netlist["modules"]["latency_good"]["ports"]
            ports["txb_l0_data"]["bits"] = ["0"] * 40
        code, output = bounds(self.edited("latency_good.json", edit))
        self.assertEqual(code, 1)
        self.assertIn("no path found", output)

    def test_unreadable_input_fails(self):
        code, output = bounds(os.path.join(CASES, "latency_good.sv"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL", output)

    def test_scan_data_is_not_a_path(self):
        # make every flop a scan flop whose SCD comes straight from a west pin
        def edit(netlist):
            module = netlist["modules"]["latency_good"]
            pin = module["ports"]["rxc_l0_block"]["bits"][65]
            for cell in module["cells"].values():
                if cell["type"].startswith("sg13g2_dfrbpq"):
                    cell["type"] = "sg13g2_sdfrbpq_1"
                    cell["connections"]["SCD"] = [pin]
                    cell["connections"]["SCE"] = [pin]
                    cell["port_directions"].update(SCD="input", SCE="input")
        code, output = bounds(self.edited("latency_good_ihp.json", edit))
        self.assertEqual(code, 0, output)
        self.assertEqual(row(output, "west pins -> SRAM A_DIN"), ("32", "3", "4", "4", "0", "PASS"))
