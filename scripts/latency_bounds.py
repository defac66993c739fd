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
            if "D" not in inputs:
                raise NetlistError(f"flip-flop {name} ({cell['type']}) has no D pin")
            data = inputs["D"]
            if len(data) == 1:
                connect(data, outputs, 1)
            elif len(data) == len(outputs):
                for index, target in enumerate(outputs):
                    connect([data[index]], [target], 1)
            else:
                raise NetlistError(f"flip-flop {name} ({cell['type']}) has {len(data)} D and {len(outputs)} Q bits")
            for pin in pins[1:]:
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


def bit_names(module):
    """One net name for every bit, preferring public register names (name_q, name_r5)."""
    best = {}
    for name, net in module.get("netnames", {}).items():
        base = name.split(".")[-1]
        rank = (name.startswith("$"), not re.search(r"_(q|r\d+)$", base), len(name), name)
        for index, bit in enumerate(net.get("bits", [])):
            if isinstance(bit, int) and (bit not in best or rank < best[bit][0]):
                best[bit] = (rank, name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return {bit: label for bit, (_, label) in best.items()}


def components(edges):
    """Strongly connected components of the bit graph, each listed before the ones it feeds."""
    index = {}
    low = {}
    on_stack = set()
    stack = []
    found = []
    counter = 0
    nodes = set(edges) | {t for outs in edges.values() for t, _, _ in outs}
    for root in sorted(nodes):
        if root in index:
            continue
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        work = [(root, iter(edges.get(root, ())))]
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
                found.append(component)
    found.reverse()
    return found


def feedback_registers(edges, groups):
    """Register output bits that lie on a loop (counters, state machines, scrambler history)."""
    outputs = {t for outs in edges.values() for t, weight, _ in outs if weight}
    state = set()
    for group in groups:
        looped = len(group) > 1 or any(t == group[0] for t, _, _ in edges.get(group[0], ()))
        if looped:
            state.update(b for b in group if b in outputs)
    return state


def registers_of(edges):
    return {t for outs in edges.values() for t, weight, _ in outs if weight}


def without_state(edges, state):
    return {source: [(t, weight if t not in state else 0, cell) for t, weight, cell in outs]
            for source, outs in edges.items()}


def shortest_stages(edges, sources):
    """Fewest register stages from any (bit, start count) source to every reachable bit."""
    distance = {}
    parent = {}
    for bit, start in sources:
        if distance.get(bit, start + 1) > start:
            distance[bit] = start
    # sources may start at different counts, so settle them in order
    queue = deque(sorted(distance, key=lambda b: distance[b]))
    while queue:
        bit = queue.popleft()
        for target, weight, cell in edges.get(bit, ()):
            candidate = distance[bit] + weight
            if candidate < distance.get(target, candidate + 1):
                distance[target] = candidate
                parent[target] = (bit, weight)
                if weight == 0:
                    queue.appendleft(target)
                else:
                    queue.append(target)
    return distance, parent


def longest_stages(edges, groups, sources):
    """Most register stages from the sources to every reachable bit.

    Every loop has weight 0 here (see without_state), so a component is one
    node of a DAG and the groups are already in topological order.
    """
    group_of = {bit: number for number, group in enumerate(groups) for bit in group}
    most = {}
    parent = {}
    entry = {}
    for bit, start in sources:
        if bit not in group_of:
            continue
        if most.get(group_of[bit], -1) < start:
            most[group_of[bit]] = start
    for number, group in enumerate(groups):
        if number not in most:
            continue
        for bit in group:
            for target, weight, _ in edges.get(bit, ()):
                other = group_of[target]
                if other == number:
                    if weight:
                        raise NetlistError(f"register loop through bit {target} kept its weight")
                    continue
                if most[number] + weight > most.get(other, -1):
                    most[other] = most[number] + weight
                    parent[target] = (bit, weight)
                    entry[other] = target
    distance = {bit: most[group_of[bit]] for bit in group_of if group_of[bit] in most}
    return distance, (parent, entry, group_of)


def shortest_path(parent, bit, names):
    registers = []
    while bit in parent:
        source, weight = parent[bit]
        if weight:
            registers.append(names.get(bit, str(bit)))
        bit = source
    return list(reversed(registers))


def longest_path(links, bit, names):
    parent, entry, group_of = links
    registers = []
    group = group_of.get(bit)
    while group in entry:
        target = entry[group]
        source, weight = parent[target]
        if weight:
            registers.append(names.get(target, str(target)))
        group = group_of[source]
    return list(reversed(registers))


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

    # A register on a loop holds state, not a pipeline stage of the data, so it
    # counts as no stage. That keeps the longest path finite and stops a counter
    # or the scrambler history from adding a cycle per trip round its loop.
    groups = components(edges)
    state = feedback_registers(edges, groups)
    plain = without_state(edges, state)
    names = bit_names(module)
    results = []

    # The descrambler's seed register holds the previous block's last 58 bits, which
    # reached their own block's write already. Through the seed they only unscramble
    # the next block, so the bound on A_DIN is taken without the seed's outputs and
    # the seed's paths are printed beside it.
    seed = {b for b, label in names.items()
            if re.search(args.seed, re.sub(r"\[\d+\]$", "", label)) and b in registers_of(edges)}
    unseeded = {source: outs for source, outs in plain.items() if source not in seed}

    # write side: pins to the SRAM write edge, which counts as one stage
    write_sources = [(b, 0) for bits in west.values() for b in bits if isinstance(b, int)]
    write = shortest_stages(unseeded, write_sources), longest_stages(unseeded, groups, write_sources)
    seeded = shortest_stages(plain, write_sources), longest_stages(plain, groups, write_sources)
    # The bound is on the block itself. The address and enable come from the lane's framing
    # state, which earlier blocks set, so their paths from the pins run through the lock and
    # position registers; we print them but do not hold them to the bound.
    write_classes = (
        ("west pins -> SRAM A_DIN", ("A_DIN",), True, write),
        ("west pins -> seed -> SRAM A_DIN", ("A_DIN",), False, seeded),
        ("west pins -> SRAM A_ADDR", ("A_ADDR",), False, write),
        ("west pins -> SRAM A_WEN/A_MEN", ("A_WEN", "A_MEN"), False, write),
    )
    for label, pins, bounded, measured in write_classes:
        endpoints = [b for _, cell in srams for pin in pins for b in cell["connections"].get(pin, [])]
        result = summarize(label, endpoints, measured, 1, args.write_bound, names)
        result["path"].append("SRAM write")
        if not bounded and result["verdict"] == "FAIL" and not result["missing"]:
            result["verdict"] = "INFO"
        results.append(result)

    # read side: from the address cycle, the SRAM read edge is the first stage
    address_bits = [b for _, cell in srams for b in cell["connections"].get("B_ADDR", [])]
    address_flops = fan_in_flops(edges, address_bits)
    read_sources = [(b, 1) for _, cell in srams for b in bits_of(cell, "B_DOUT")]
    read = shortest_stages(plain, read_sources), longest_stages(plain, groups, read_sources)
    endpoints = [b for bits in east.values() for b in bits]
    results.append(summarize("read address -> SRAM -> east pins", endpoints, read, 0, args.read_bound, names))
    if not address_flops:
        results.append({"label": "read address registers at B_ADDR", "count": 0, "shortest": None,
                        "longest": None, "bound": args.read_bound, "over": 0, "verdict": "FAIL",
                        "note": "no register drives B_ADDR", "missing": True, "path": []})

    loops = {}
    for bit in state:
        name = re.sub(r"\[\d+\]$", "", names.get(bit, str(bit)))
        loops[name] = loops.get(name, 0) + 1
    return top, srams, west, east, address_flops, loops, results, len(seed)


def summarize(label, endpoints, measured, extra, bound, names):
    (near, near_parent), (far, far_links) = measured
    constant = [b for b in endpoints if not isinstance(b, int)]
    live = [b for b in endpoints if isinstance(b, int)]
    reached = [b for b in live if b in far]
    unreached = len(live) - len(reached)
    notes = [f"{len(constant)} tied"] if constant else []
    result = {"label": label, "count": len(endpoints), "shortest": None, "longest": None, "bound": bound,
              "over": 0, "verdict": "FAIL", "note": "", "missing": True, "path": []}
    if not reached:
        result["note"] = ", ".join(notes + ["no path found"])
        return result
    worst = max(reached, key=lambda b: far[b])
    result["shortest"] = min(near[b] for b in reached) + extra
    result["longest"] = far[worst] + extra
    result["over"] = sum(1 for b in reached if far[b] + extra > bound)
    result["path"] = longest_path(far_links, worst, names)
    result["short_path"] = shortest_path(near_parent, min(reached, key=lambda b: near[b]), names)
    if unreached:
        notes.append(f"{unreached} endpoints without a path")
    else:
        result["missing"] = False
        result["verdict"] = "PASS" if result["longest"] <= bound else "FAIL"
    result["note"] = ", ".join(notes)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Yosys JSON netlist (write_json)")
    parser.add_argument("--top", help="top module (default: the module marked top)")
    parser.add_argument("--srams", type=int, default=4, help="expected SRAM instances")
    parser.add_argument("--west", default=r"rxc_l\d+_block")
    parser.add_argument("--east", default=r"txb_l\d+_data")
    parser.add_argument("--write-bound", type=int, default=4)
    parser.add_argument("--seed", default=r"(^|\.)history_q$",
                        help="descrambler seed registers, whose paths to A_DIN are printed but not bounded")
    parser.add_argument("--read-bound", type=int, default=12)
    parser.add_argument("--trace", action="store_true",
                        help="print the longest and the shortest path of every class, not only of the bounded ones")
    args = parser.parse_args()

    try:
        top, srams, west, east, address_flops, loops, results, seed_bits = measure(args)
    except NetlistError as error:
        print(f"latency_bounds: FAIL: {error}")
        return 1
    except (KeyError, TypeError, IndexError) as error:
        print(f"latency_bounds: FAIL: malformed netlist ({error!r})")
        return 1

    print(f"netlist {args.netlist}, top {top}, {len(srams)} SRAMs, "
          f"{sum(len(b) for b in west.values())} west and {sum(len(b) for b in east.values())} east pin bits, "
          f"{len(address_flops)} read address register bits")
    print("stages = registers on a path from the start, the SRAM edge included; the bound holds the longest path")
    print(f"feedback: the {sum(loops.values())} register bits on a loop (counters, state machines, scrambler history)")
    print("count as no stage, so a loop adds nothing to a path and every path is finite:")
    line = " "
    for name in sorted(loops):
        item = f" {name} ({loops[name]})"
        if len(line) + len(item) > 100:
            print(line)
            line = " "
        line += item
    if loops:
        print(line)
    print(f"descrambler seed: {seed_bits} register bits match {args.seed!r}; their paths to A_DIN are printed, not bounded")
    print(f"{'path class':38s} {'endpoints':>9s} {'shortest':>8s} {'longest':>7s} {'bound':>5s} {'over':>4s}  result")
    failed = False
    for result in results:
        shortest = "-" if result["shortest"] is None else str(result["shortest"])
        longest = "-" if result["longest"] is None else str(result["longest"])
        print(f"{result['label']:38s} {result['count']:9d} {shortest:>8s} {longest:>7s} {result['bound']:5d} "
              f"{result['over']:4d}  {result['verdict']}" + (f"  ({result['note']})" if result["note"] else ""))
        if result["path"] and (args.trace or result["verdict"] != "INFO"):
            print("    longest:  " + " -> ".join(result["path"]))
        if result.get("short_path") and args.trace:
            print("    shortest: " + " -> ".join(result["short_path"]))
        failed |= result["verdict"] not in ("PASS", "INFO")
    print("latency_bounds: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
