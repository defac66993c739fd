#!/usr/bin/env python3
"""Scan chains of a stitched gate netlist, traced and then shifted in Icarus Verilog."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HALF_PERIOD = 20.0
CLOCK_TO_Q = 0.1
SIMULATION_TIMEOUT = 600
MODEL_NOISE = "sorry: ifnone with an edge-sensitive path is not supported"

BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)\w*$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")


class CheckError(Exception):
    pass


# Verilog netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)


def tokenize(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot parse {source} near line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(c in "xz?" for c in digits):
        raise CheckError(f"unknown bits in constant {literal}")
    value = int(digits, base)
    return [str((value >> i) & 1) for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.source} ends inside a statement")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"cannot parse {self.source}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise CheckError(f"cannot parse {self.source}: {keyword!r} outside a module")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name in ("input", "output", "inout"):
                    raise CheckError(f"cannot parse {self.source}: module {module.name} has ANSI ports")
                module.port_order.append(name)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bounds = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return ("concat", parts)
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return ("const", constant_bits(value))
        if kind != "name":
            raise CheckError(f"cannot parse {self.source}: unexpected {value!r} in an expression")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", value, high, low)
        return ("net", value)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def model_ports(paths):
    """Pin directions of the kit's cell and SRAM models."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);",
                                           match.group(2)):
                for pin in declaration.group(3).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# Flat netlist

class Netlist:
    def __init__(self):
        self.parent = {}
        self.cells = []
        self.ports = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("const"):
                a, b = b, a
            self.parent[b] = a


def net_bits(module, name, prefix):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{prefix}{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [f"{prefix}{name}"]


def expression_bits(module, expression, prefix):
    kind = expression[0]
    if kind == "const":
        return [f"const{bit}" for bit in expression[1]]
    if kind == "net":
        return net_bits(module, expression[1], prefix)
    if kind == "select":
        _, name, high, low = expression
        if name not in module.ranges:
            return [f"{prefix}{name}[{high}]"] if high == low else []
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{i}]" for i in range(high, low + step, step)]
    if kind == "repeat":
        return expression_bits(module, expression[2], prefix) * expression[1]
    bits = []
    for part in expression[1]:
        bits += expression_bits(module, part, prefix)
    return bits


def flatten(modules, models, top):
    netlist = Netlist()
    top_module = modules[top]
    for name in top_module.port_order:
        direction = top_module.directions.get(name)
        if direction is None:
            raise CheckError(f"port {name} of {top} has no direction")
        for bit in net_bits(top_module, name, ""):
            netlist.ports.append((bit, direction, name))

    def walk(module, prefix):
        for left, right in module.assigns:
            left_bits = expression_bits(module, left, prefix)
            right_bits = expression_bits(module, right, prefix)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"assign of unequal widths in {module.name}")
            for a, b in zip(left_bits, right_bits):
                netlist.union(a, b)
        for master, name, pins in module.instances:
            path = f"{prefix}{name}"
            if master in modules:
                child = modules[master]
                child_prefix = f"{path}."
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = expression_bits(module, expression, prefix)
                    inner = net_bits(child, pin, child_prefix)
                    if len(outer) != len(inner):
                        raise CheckError(f"{path} connects {len(outer)} bits to port {pin} of {master}, "
                                         f"which has {len(inner)}")
                    for a, b in zip(outer, inner):
                        netlist.union(a, b)
                walk(child, child_prefix)
            elif master in models:
                connections = {}
                for pin, expression in pins.items():
                    if pin not in models[master]:
                        raise CheckError(f"{path} uses pin {pin}, which {master} does not have")
                    connections[pin] = [] if expression is None else expression_bits(module, expression, prefix)
                netlist.cells.append((master, path, connections))
            else:
                raise CheckError(f"{path} is a {master}, which is neither a kit cell nor a module of the netlist")

    walk(top_module, "")
    return netlist


# Chain tracing

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for bit, direction, _ in netlist.ports:
            net = netlist.find(bit)
            if direction == "input":
                self.drivers[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for index, (master, path, connections) in enumerate(netlist.cells):
            pins = {}
            for pin, bits in connections.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for name, bit in zip(names, bits):
                    net = netlist.find(bit)
                    pins[name] = net
                    if models[master][pin] == "output":
                        self.drivers[net] = ("cell", index, name)
                    else:
                        self.loads.setdefault(net, []).append(("cell", index, name))
            self.pins[index] = pins

    def master(self, index):
        return self.netlist.cells[index][0]

    def name(self, index):
        return self.netlist.cells[index][1]

    def source(self, net, through_gates=False):
        """Port bit or cell pin behind a net, past buffers, inverters and optionally clock gates."""
        inversions = 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver, inversions
            index = driver[1]
            master = self.master(index)
            if BUFFER.match(master):
                net = self.pins[index].get("A")
            elif INVERTER.match(master):
                net = self.pins[index].get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[index].get("CLK")
            else:
                return driver, inversions
        return None, inversions

    def clock_domain(self, index):
        driver, _ = self.source(self.pins[index].get("CLK"), through_gates=True)
        if driver is None or driver[0] != "port":
            origin = "nothing" if driver is None else f"{self.master(driver[1])} {self.name(driver[1])}"
            raise CheckError(f"the clock of {self.name(index)} comes from {origin}, not from a port")
        return driver[1]

    def next_in_chain(self, net, scan_out):
        """Scan flops and scan_out bits that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "port":
                    if re.fullmatch(rf"{re.escape(scan_out)}(\[\d+\])?", load[1]):
                        found.append((load, inversions))
                    continue
                _, index, pin = load
                master = self.master(index)
                output = self.pins[index].get("X" if BUFFER.match(master) else "Y")
                if BUFFER.match(master) and pin == "A" and output:
                    pending.append((output, inversions))
                elif INVERTER.match(master) and pin == "A" and output:
                    pending.append((output, inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((load, inversions))
        return found


def trace_chains(design, options):
    netlist = design.netlist
    flops = [i for i, cell in enumerate(netlist.cells) if SCAN_FLOP.match(cell[0])]
    plain = [netlist.cells[i][1] for i, cell in enumerate(netlist.cells) if PLAIN_FLOP.match(cell[0])]
    if plain:
        raise CheckError(f"{len(plain)} flip-flops are not scan flops, the first is {plain[0]}")
    if not flops:
        raise CheckError("the netlist has no scan flops")
    domains = {i: design.clock_domain(i) for i in flops}

    # scan enable on every scan flop and clock gate
    enable_bits = [bit for bit, _, name in netlist.ports if name == options.scan_enable]
    if not enable_bits:
        raise CheckError(f"the netlist has no port {options.scan_enable}")
    for index, (master, path, _) in enumerate(netlist.cells):
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            driver, inversions = design.source(design.pins[index].get("SCE"))
            if driver is None or driver[0] != "port" or driver[1] not in enable_bits or inversions % 2:
                raise CheckError(f"SCE of {path} is not driven by {options.scan_enable}")

    # chains from each scan_in bit
    inputs = [bit for bit, direction, name in netlist.ports if name == options.scan_in and direction == "input"]
    inputs.sort(key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0)
    if not inputs:
        raise CheckError(f"the netlist has no input port {options.scan_in}")
    chains = []
    used = set()
    for scan_in in inputs:
        net = netlist.find(scan_in)
        members = []
        inversions = 0
        while True:
            found = design.next_in_chain(net, options.scan_out)
            where = f"after {design.name(members[-1])}" if members else f"at {scan_in}"
            if not found:
                raise CheckError(f"the chain from {scan_in} is broken {where}: "
                                 f"it reaches no scan flop and no {options.scan_out} bit")
            if len(found) > 1:
                names = [item[0][1] if item[0][0] == "port" else design.name(item[0][1]) for item in found]
                raise CheckError(f"the chain from {scan_in} forks {where} into {', '.join(names[:3])}")
            (load, step_inversions), = found
            inversions += step_inversions
            if load[0] == "port":
                scan_out = load[1]
                break
            index = load[1]
            if index in used:
                raise CheckError(f"{design.name(index)} is reached twice, from the chain of {scan_in}")
            used.add(index)
            members.append(index)
            net = design.pins[index].get("Q")
            if net is None:
                raise CheckError(f"{design.name(index)} in the chain from {scan_in} has no Q connection")
        if not members:
            raise CheckError(f"{scan_in} goes straight to {scan_out} without a scan flop")
        chain_domains = sorted({domains[i] for i in members})
        if len(chain_domains) > 1:
            first = next(i for i in members if domains[i] != domains[members[0]])
            raise CheckError(f"the chain from {scan_in} mixes clock domains {' and '.join(chain_domains)} "
                             f"({design.name(members[0])} and {design.name(first)})")
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "members": members,
                       "domain": chain_domains[0], "inversions": inversions % 2})

    unchained = [i for i in flops if i not in used]
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are in no chain, the first is {design.name(unchained[0])}")

    # A chain must not end on a synchronizer's first stage, by name or because
    # its D comes straight from a flop of the other clock domain.
    for chain in chains:
        tail = chain["members"][-1]
        name = design.name(tail)
        for pattern in options.sync_first_stage:
            if fnmatch.fnmatchcase(name, pattern):
                raise CheckError(f"the chain from {chain['scan_in']} ends on {name}, a synchronizer's first "
                                 f"stage (name matches {pattern})")
        driver, _ = design.source(design.pins[tail].get("D"))
        if driver and driver[0] == "cell" and (SCAN_FLOP.match(design.master(driver[1]))):
            if domains[driver[1]] != domains[tail]:
                raise CheckError(f"the chain from {chain['scan_in']} ends on {name}, which samples "
                                 f"{design.name(driver[1])} of the other clock domain")
    return chains, sorted(set(domains.values()))


# Shift simulation

def port_declarations(netlist):
    widths = {}
    directions = {}
    for bit, direction, name in netlist.ports:
        directions[name] = direction
        match = re.fullmatch(r".*\[(\d+)\]", bit)
        if match and bit.startswith(name + "["):
            low, high = widths.get(name, (int(match.group(1)), int(match.group(1))))
            widths[name] = (min(low, int(match.group(1))), max(high, int(match.group(1))))
        else:
            widths.setdefault(name, None)
    return directions, widths


def write_harness(path, top, netlist, chains, clocks, options, pattern_length):
    directions, widths = port_declarations(netlist)
    holds = dict(item.split("=") for item in options.hold)
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "`timescale 1ns / 1ps", "",
             "module scan_shift_tb;", ""]
    for name, direction in directions.items():
        width = f"[{widths[name][1]}:{widths[name][0]}] " if widths[name] else ""
        lines.append(f"  {'reg ' if direction == 'input' else 'wire'} {width}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in directions)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # fixed inputs, clocks and chains
    lines.append("  integer errors = 0;")
    lines.append("  integer cycle;")
    lines.append("")
    for k, chain in enumerate(chains):
        length = len(chain["members"])
        generator = random.Random(k + 1)
        pattern = "0110" + "".join(generator.choice("01") for _ in range(pattern_length - 4))
        lines.append(f"  localparam [{pattern_length - 1}:0] PATTERN_{k} = {pattern_length}'b{pattern};")
        lines.append(f"  localparam integer LENGTH_{k} = {length};")
    lines.append("")
    lines += ["  initial begin"]
    for name, direction in directions.items():
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"    {name} = 1'b0;")
        elif name in (options.scan_enable, options.scan_mode):
            lines.append(f"    {name} = 1'b1;")
        elif name in holds:
            lines.append(f"    {name} = 1'b{holds[name]};")
        elif name != options.scan_in:
            lines.append(f"    {name} = 'x;")
    total = max(len(c["members"]) for c in chains) + pattern_length
    lines.append(f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin")
    for k, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = cycle < {pattern_length} ? "
                     f"PATTERN_{k}[{pattern_length - 1} - cycle] : 1'b0;")
    lines.append(f"      #{HALF_PERIOD};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{HALF_PERIOD - 1};")
    for k, chain in enumerate(chains):
        invert = " ^ 1'b1" if chain["inversions"] else ""
        lines += [
            f"      if (cycle + 1 >= LENGTH_{k} && cycle + 1 - LENGTH_{k} < {pattern_length}) begin",
            f"        if ({chain['scan_out']} !== (PATTERN_{k}[{pattern_length - 1} - (cycle + 1 - LENGTH_{k})]{invert})) begin",
            "          errors = errors + 1;",
            "          if (errors <= 10) begin",
            f"            $display(\"SCAN FAIL chain {k} ({chain['scan_in']} to {chain['scan_out']}, %0d flops): "
            f"{chain['scan_out']} is %b after shift %0d, expected %b\", LENGTH_{k}, {chain['scan_out']}, "
            f"cycle + 1, PATTERN_{k}[{pattern_length - 1} - (cycle + 1 - LENGTH_{k})]{invert});",
            "          end",
            "        end",
            "      end",
        ]
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    if (errors == 0) begin")
    lines.append(f"      $display(\"SCAN PASS {len(chains)} chains, %0d shift cycles\", {total});")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN FAIL %0d mismatches\", errors);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# The kit's flop models have no clock-to-Q delay, so a flop on a deeper clock
# buffer would see its neighbour's new Q. A run-time copy adds a small delay.
def delayed_cell_models(source, out):
    text = source.read_text()
    pieces = re.split(r"(^module\s+\w+.*?^endmodule)", text, flags=re.S | re.M)
    for i, piece in enumerate(pieces):
        match = re.match(r"module\s+(sg13g2_(s?df\w+|dl\w+))\b", piece)
        if match:
            piece = re.sub(r"\bbuf\s*\((Q|Q_N),", rf"buf #({CLOCK_TO_Q}) (\1,", piece)
            piece = re.sub(r"\bnot\s*\((Q|Q_N),", rf"not #({CLOCK_TO_Q}) (\1,", piece)
            pieces[i] = piece
    copy = out / "sg13g2_stdcell_clock_to_q.v"
    copy.write_text("".join(pieces))
    return copy


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set, so the cell models cannot be found")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = {
        "cells": libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": libs / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        "sram_core": libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    }
    for model in models.values():
        if not model.is_file():
            raise CheckError(f"model {model} is missing")
    return models


def run(command, log, timeout=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


def check(options):
    models = kit_models()
    directions = model_ports([models["cells"], models["sram"]])

    # netlist
    modules = {}
    for path in options.netlist:
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
        modules.update(Parser(tokenize(path.read_text(), path), path).modules())
    for name in directions:
        modules.pop(name, None)
    top = options.top
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"cannot tell the top module among {', '.join(sorted(tops))}, use --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    netlist = flatten(modules, directions, top)
    design = Design(netlist, directions)

    # chains
    chains, clocks = trace_chains(design, options)
    out = options.out / (options.name or top)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as listing:
        listing.write(f"# Scan chains of {top}, written by scripts/scan_shift.py\n")
        for k, chain in enumerate(chains):
            listing.write(f"chain {k} {chain['scan_in']} -> {chain['scan_out']} "
                          f"{len(chain['members'])} flops, clock {chain['domain']}\n")
            for index in chain["members"]:
                listing.write(f"  {design.name(index)}\n")
    for k, chain in enumerate(chains):
        print(f"scan_shift: chain {k} {chain['scan_in']} -> {chain['scan_out']}: "
              f"{len(chain['members'])} flops, clock {chain['domain']}")

    # shift
    pattern_length = max(len(c["members"]) for c in chains) + 32
    harness = out / "scan_shift_tb.v"
    write_harness(harness, top, netlist, chains, clocks, options, pattern_length)
    image = out / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    cells = delayed_cell_models(models["cells"], out)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "scan_shift_tb", str(harness)]
    command += [str(p) for p in options.netlist]
    command += [str(cells), str(models["primitives"]), str(models["sram"]), str(models["sram_core"])]
    result = run(command, out / "compile.log")
    if result.returncode != 0 or not image.is_file():
        messages = [line for line in result.stdout.splitlines() if MODEL_NOISE not in line]
        raise CheckError("Icarus could not compile the shift bench:\n" + "\n".join(messages[:20]))
    result = run(["vvp", "-n", str(image)], out / "simulation.log", timeout=SIMULATION_TIMEOUT)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    if any(line.startswith("SCAN FAIL") for line in lines):
        raise CheckError(f"shift simulation of {top} failed, see {out / 'simulation.log'}")
    if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        raise CheckError(f"shift simulation of {top} ended without a result, see {out / 'simulation.log'}")
    total = sum(len(c["members"]) for c in chains)
    return f"{top}: {len(chains)} chains, {total} scan flops, clocks {', '.join(clocks)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", type=Path,
                        help="stitched gate netlist, with the netlists of hardened levels below it")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=0 or PORT=1 held during shift, for resets (default link_rst_n=1, apb_rst_n=1)")
    parser.add_argument("--sync-first-stage", action="append", default=[],
                        help="name pattern of a synchronizer's first flop (default *meta*, *stages[[]0]*)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--name", help="name of this run in the build folder")
    options = parser.parse_args()
    options.hold = options.hold or ["link_rst_n=1", "apb_rst_n=1"]
    options.sync_first_stage = options.sync_first_stage or ["*meta*", "*stages[[]0]*"]
    for item in options.hold:
        if not re.fullmatch(r"\w+=[01]", item):
            parser.error(f"--hold {item}: expected PORT=0 or PORT=1")
    try:
        summary = check(options)
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
    print(f"scan_shift: PASS {summary}")


if __name__ == "__main__":
    main()
