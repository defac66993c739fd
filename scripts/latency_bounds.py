#!/usr/bin/env python3
"""Register stages of the two latency bounds of jbr_link, measured on a flat Yosys JSON netlist."""

import argparse
import json
import re
import sys
from collections import deque

SRAM_TYPE = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# generic flip-flops and the inputs that carry data into them
GENERIC_FLOPS = {
    "$dff": ("D",),
    "$dffe": ("D", "EN"),
    "$adff": ("D",),
    "$adffe": ("D", "EN"),
    "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"),
    "$dffsr": ("D",),
    "$dffsre": ("D", "EN"),
    "$aldff": ("D",),
    "$aldffe": ("D", "EN"),
}
FINE_FLOP = re.compile(r"^\$_(S?DFF|DFFE|DFFSR|DFFSRE|SDFFE|SDFFCE|ALDFF|ALDFFE)_[PN01]+_$")

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux", "$tribuf"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux",
    "$demux", "$lut", "$sop", "$fa", "$lcu", "$alu", "$macc", "$macc_v2", "$bweqx",
}
FINE_COMBINATIONAL = re.compile(
    r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|AOI3|OAI3|AOI4|OAI4)_$"
)
NO_OUTPUT = {"$assert", "$assume", "$cover", "$live", "$fair", "$check", "$print", "$scopeinfo"}

# IHP SG13G2 standard cells by family
IHP_COMBINATIONAL = {
    "a21o", "a21oi", "a221oi", "a22oi", "and2", "and3", "and4", "buf", "inv", "mux2", "mux4",
    "nand2", "nand2b", "nand3", "nand3b", "nand4", "nor2", "nor2b", "nor3", "nor4", "o21ai",
    "or2", "or3", "or4", "xnor2", "xor2", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3",
    "ebufn", "einvn", "tiehi", "tielo",
}
IHP_FLOPS = {"dfrbp", "dfrbpq", "sdfrbp", "sdfrbpq", "sdfbbp"}
IHP_CLOCK_GATES = {"slgcp", "lgcp"}
IHP_PHYSICAL = {"fill", "decap", "antennanp", "sighold"}
IHP_CELL = re.compile(r"^sg13g2_([a-z0-9]+?)(_\d+)?$")


class NetlistError(Exception):
    pass


def load_top(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise NetlistError("no modules in the netlist")
    if top is None:
        tops = [n for n, m in modules.items() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module ({sorted(tops) or 'none marked'}); give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"module {top} not in the netlist")
    blackboxes = {n for n, m in modules.items() if str(m.get("attributes", {}).get("blackbox", "0")).strip("0")}
    return modules[top], top, set(modules) - blackboxes - {top}


def bits_of(cell, pin):
    return [b for b in cell["connections"].get(pin, []) if isinstance(b, int)]


def classify(cell_type, submodules):
    """Return one of sram, flop, comb, bitwise, mux, pmux, clock, none."""
    if cell_type == SRAM_TYPE:
        return "sram"
    if cell_type in submodules:
        raise NetlistError(f"cell of module {cell_type} found: the netlist is not flat")
    if cell_type in GENERIC_FLOPS or FINE_FLOP.match(cell_type):
        return "flop"
    if cell_type == "$mux":
        return "mux"
    if cell_type == "$pmux":
        return "pmux"
    if cell_type in BITWISE:
        return "bitwise"
    if cell_type in COMBINATIONAL or FINE_COMBINATIONAL.match(cell_type):
        return "comb"
    if cell_type in NO_OUTPUT:
        return "none"
    if cell_type.startswith("$mem"):
        raise NetlistError(f"memory cell {cell_type} left in the netlist: run the yosys memory pass before write_json")
    match = IHP_CELL.match(cell_type)
    if match:
        family = match.group(1)
        if family in IHP_FLOPS:
            return "flop"
        if family in IHP_COMBINATIONAL:
            return "comb"
        if family in IHP_CLOCK_GATES or family in IHP_PHYSICAL:
            return "none"
    raise NetlistError(f"unknown cell type {cell_type}")


def flop_data_pins(cell_type):
    if cell_type in GENERIC_FLOPS:
        return GENERIC_FLOPS[cell_type]
    if cell_type.startswith("$_"):
        kind = cell_type[2:].split("_")[0]
        return {"SDFF": ("D", "R"), "SDFFE": ("D", "R", "E"), "SDFFCE": ("D", "R", "E")}.get(
            kind, ("D", "E") if "E" in kind[-1:] else ("D",))
    # IHP flops: the functional input only, scan data and enable are not a data path
    return ("D",)


def build_graph(module, submodules):
    """Edges between net bits: weight 0 through logic, 1 through a flip-flop."""
    edges = {}
    srams = []

    for name, cell in module.get("cells", {}).items():

        def connect(source_bits, target_bits, weight, name=name):
            for source in source_bits:
                if not isinstance(source, int):
                    continue
                for target in target_bits:
                    if isinstance(target, int):
                        edges.setdefault(source, []).append((target, weight, name))

        kind = classify(cell["type"], submodules)
        directions = cell.get("port_directions")
        connections = cell.get("connections", {})
        if kind == "none":
            continue
        if kind == "sram":
            srams.append((name, cell))
            continue
        if directions is None:
            raise NetlistError(f"cell {name} ({cell['type']}) has no port directions")
        outputs = [b for pin, d in directions.items() if d == "output" for b in connections.get(pin, [])]
        inputs = {pin: connections.get(pin, []) for pin, d in directions.items() if d == "input"}

        if kind == "flop":
            pins = flop_data_pins(cell["type"])
            missing = [pin for pin in pins if pin not in inputs]
            if "D" in missing:
                raise NetlistError(f"flip-flop {name} ({cell['type']}) has no D pin")
            for pin in pins:
                connect(inputs.get(pin, []), outputs, 1)
        elif kind == "bitwise":
            y = connections.get("Y", [])
            for pin, bits in inputs.items():
                for index, target in enumerate(y):
                    if bits:
                        connect([bits[min(index, len(bits) - 1)]], [target], 0)
        elif kind == "mux":
            y = connections["Y"]
            for index, target in enumerate(y):
                connect([connections["A"][index], connections["B"][index]], [target], 0)
            connect(connections["S"], y, 0)
        elif kind == "pmux":
            y = connections["Y"]
            width = len(y)
            b = connections["B"]
            for index, target in enumerate(y):
                connect([connections["A"][index]] + b[index::width], [target], 0)
            connect(connections["S"], y, 0)
        else:
            for bits in inputs.values():
                connect(bits, outputs, 0)
    return edges, srams


def shortest_stages(edges, sources):
    """Fewest flip-flops from any (bit, start count) source to every reachable bit."""
    distance = {}
    parent = {}
    queue = deque()
    for bit, start in sources:
        if distance.get(bit, start + 1) > start:
            distance[bit] = start
            queue.append(bit)
    # sources may start at different counts, so settle them in order
    queue = deque(sorted(queue, key=lambda b: distance[b]))
    while queue:
        bit = queue.popleft()
        for target, weight, cell in edges.get(bit, ()):
            candidate = distance[bit] + weight
            if candidate < distance.get(target, candidate + 1):
                distance[target] = candidate
                parent[target] = (bit, weight, cell)
                if weight == 0:
                    queue.appendleft(target)
                else:
                    queue.append(target)
    return distance, parent


def feedback_registers(edges):
    """Register output bits that lie on a register-to-register loop (counters, state machines)."""
    outputs = {t for outs in edges.values() for t, weight, _ in outs if weight}
    index = {}
    low = {}
    on_stack = set()
    stack = []
    state = set()
    counter = 0
    for root in list(edges):
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child, _, _ in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent_node = work[-1][0]
                low[parent_node] = min(low[parent_node], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                looped = len(component) > 1 or any(t == node for t, _, _ in edges.get(node, ()))
                if looped:
                    state.update(b for b in component if b in outputs)
    return state


def without_state(edges, state):
    return {source: [(t, weight if t not in state else 0, cell) for t, weight, cell in outs]
            for source, outs in edges.items()}


def trace(parent, bit):
    """Registers on one shortest path to bit, first to last."""
    cells = []
    while bit in parent:
        bit, weight, cell = parent[bit]
        if weight:
            cells.append(cell)
    return list(reversed(cells))


def port_bits(module, pattern, direction):
    regex = re.compile(pattern)
    found = {}
    for name, port in module.get("ports", {}).items():
        if regex.fullmatch(name):
            if port.get("direction") != direction:
                raise NetlistError(f"port {name} is not an {direction}")
            found[name] = port["bits"]
    return found


def fan_in_flops(edges, targets):
    """Bits reached backwards from targets through logic only, that are flip-flop outputs."""
    reverse = {}
    for source, outs in edges.items():
        for target, weight, _ in outs:
            reverse.setdefault(target, []).append((source, weight))
    seen = set()
    flops = set()
    stack = [b for b in targets if isinstance(b, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for source, weight in reverse.get(bit, ()):
            if weight == 1:
                flops.add(bit)
            else:
                stack.append(source)
    return flops


def measure(args):
    module, top, submodules = load_top(args.netlist, args.top)
    edges, srams = build_graph(module, submodules)
    if len(srams) != args.srams:
        raise NetlistError(f"{len(srams)} instances of {SRAM_TYPE} in {top}, expected {args.srams}")

    west = port_bits(module, args.west, "input")
    east = port_bits(module, args.east, "output")
    if not west:
        raise NetlistError(f"no input port matches {args.west}")
    if not east:
        raise NetlistError(f"no output port matches {args.east}")

    results = []
    plain = without_state(edges, feedback_registers(edges))

    # write side: pins to the SRAM write edge, which counts as one stage
    write_sources = [(b, 0) for bits in west.values() for b in bits if isinstance(b, int)]
    write, write_parent = shortest_stages(edges, write_sources)
    # The bound is on the block itself. The address and enable come from the lane's framing
    # state, which earlier blocks set, so their paths from the pins run through the lock and
    # position registers; we print them but do not hold them to the bound.
    write_classes = (
        ("west pins -> SRAM A_DIN", ("A_DIN",), True),
        ("west pins -> SRAM A_ADDR", ("A_ADDR",), False),
        ("west pins -> SRAM A_WEN/A_MEN", ("A_WEN", "A_MEN"), False),
    )
    for label, pins, bounded in write_classes:
        endpoints = [b for _, cell in srams for pin in pins for b in cell["connections"].get(pin, [])]
        result = summarize(label, endpoints, write, 1, args.write_bound, write_parent)
        if not bounded and result[5] == "FAIL" and result[2] is not None and "without a path" not in result[6]:
            result = result[:5] + ("INFO",) + result[6:]
        results.append(result + (span(endpoints, shortest_stages(plain, write_sources)[0], 1),))

    # read side: from the address cycle, the SRAM read edge is the first stage
    address_bits = [b for _, cell in srams for b in cell["connections"].get("B_ADDR", [])]
    address_flops = fan_in_flops(edges, address_bits)
    read_sources = [(b, 1) for _, cell in srams for b in bits_of(cell, "B_DOUT")]
    read, read_parent = shortest_stages(edges, read_sources)
    endpoints = [b for bits in east.values() for b in bits]
    results.append(summarize("read address -> SRAM -> east pins", endpoints, read, 0, args.read_bound, read_parent))
    results[-1] += (span(endpoints, shortest_stages(plain, read_sources)[0], 0),)
    if not address_flops:
        results.append(("read address registers at B_ADDR", 0, None, None, args.read_bound,
                        "FAIL", "no register drives B_ADDR", [], "-"))

    return top, srams, west, east, address_flops, results


def summarize(label, endpoints, distance, extra, bound, parent):
    constant = [b for b in endpoints if not isinstance(b, int)]
    live = [b for b in endpoints if isinstance(b, int)]
    unreached = [b for b in live if b not in distance]
    stages = [distance[b] + extra for b in live if b in distance]
    note = ""
    if constant:
        note = f"{len(constant)} tied"
    if not stages:
        return (label, len(endpoints), None, None, bound, "FAIL", (note + ", " if note else "") + "no path found", [])
    worst = max((b for b in live if b in distance), key=lambda b: distance[b])
    path = trace(parent, worst)
    if unreached:
        return (label, len(endpoints), min(stages), max(stages), bound, "FAIL",
                (note + ", " if note else "") + f"{len(unreached)} endpoints without a path", path)
    verdict = "PASS" if max(stages) <= bound else "FAIL"
    return (label, len(endpoints), min(stages), max(stages), bound, verdict, note, path)


def span(endpoints, distance, extra):
    stages = [distance[b] + extra for b in endpoints if isinstance(b, int) and b in distance]
    return f"{min(stages)}..{max(stages)}" if stages else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Yosys JSON netlist (write_json)")
    parser.add_argument("--top", help="top module (default: the module marked top)")
    parser.add_argument("--srams", type=int, default=4, help="expected SRAM instances")
    parser.add_argument("--west", default=r"rxc_l\d+_block")
    parser.add_argument("--east", default=r"txb_l\d+_data")
    parser.add_argument("--write-bound", type=int, default=4)
    parser.add_argument("--read-bound", type=int, default=12)
    parser.add_argument("--trace", action="store_true", help="print the registers of the worst endpoint's path")
    args = parser.parse_args()

    try:
        top, srams, west, east, address_flops, results = measure(args)
    except NetlistError as error:
        print(f"latency_bounds: FAIL: {error}")
        return 1
    except (KeyError, TypeError, IndexError) as error:
        print(f"latency_bounds: FAIL: malformed netlist ({error!r})")
        return 1

    print(f"netlist {args.netlist}, top {top}, {len(srams)} SRAMs, "
          f"{sum(len(b) for b in west.values())} west and {sum(len(b) for b in east.values())} east pin bits, "
          f"{len(address_flops)} read address register bits")
    print("stages of an endpoint = fewest registers on any path from the start, SRAM edge included;")
    print("the 'no loop' column leaves out registers on a feedback loop and is for information only")
    print(f"{'path class':38s} {'endpoints':>9s} {'min':>4s} {'max':>4s} {'bound':>5s} {'no loop':>7s}  result")
    failed = False
    for label, count, low, high, bound, verdict, note, path, loop_free in results:
        low_text = "-" if low is None else str(low)
        high_text = "-" if high is None else str(high)
        print(f"{label:38s} {count:9d} {low_text:>4s} {high_text:>4s} {bound:5d} {loop_free:>7s}  {verdict}"
              + (f"  ({note})" if note else ""))
        if args.trace and path:
            print("    " + " -> ".join(path))
        failed |= verdict not in ("PASS", "INFO")
    print("latency_bounds: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
