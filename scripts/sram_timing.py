#!/usr/bin/env python3
"""SRAM and flop timing figures, read from the installed Liberty files."""

import os
import re
import sys
from bisect import bisect_right


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or (group.args and group.args[0] == name)):
                yield group

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            value = unquote(tokens[position + 2])
            stack[-1].attrs[name] = value
            position += 3
            continue
        if following == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs[name] = args
            continue
        raise SystemExit(f'{path}: cannot read Liberty near token {position} ({token!r})')
    return root


# Table lookup

class Table:
    def __init__(self, group):
        self.index_1 = [float(x) for x in group.attrs['index_1'][0].split(',')]
        second = group.attrs.get('index_2')
        self.index_2 = [float(x) for x in second[0].split(',')] if second else [0.0]
        rows = [[float(x) for x in row.split(',')] for row in group.attrs['values']]
        if len(rows) == 1 and len(self.index_2) == 1 and len(rows[0]) == len(self.index_1):
            rows = [[value] for value in rows[0]]
        self.values = rows

    def lookup(self, first, second=0.0):
        i, u = bracket(self.index_1, first)
        j, v = bracket(self.index_2, second)
        at = self.values
        j1 = min(j + 1, len(self.index_2) - 1)
        i1 = min(i + 1, len(self.index_1) - 1)
        low = at[i][j] + (at[i][j1] - at[i][j]) * v
        high = at[i1][j] + (at[i1][j1] - at[i1][j]) * v
        return low + (high - low) * u

    def where(self, first, second=0.0):
        return f'{place(self.index_1, first)}, {place(self.index_2, second)}'


def bracket(axis, x):
    if len(axis) == 1:
        return 0, 0.0
    i = max(0, min(bisect_right(axis, x) - 1, len(axis) - 2))
    return i, (x - axis[i]) / (axis[i + 1] - axis[i])


def place(axis, x):
    for i, value in enumerate(axis):
        if abs(value - x) < 1e-9:
            return f'index {i} = {value:g}'
    i, u = bracket(axis, x)
    return f'{x:g} between index {i} and {i + 1}'


class Library:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f'missing Liberty file {path}')
        self.path = path
        self.root = parse_liberty(path)
        self.library = next(self.root.find('library'))
        self.temperature = float(self.library.attrs['nom_temperature'])
        self.voltage = float(self.library.attrs['nom_voltage'])

    def cell(self, name):
        for cell in self.library.find('cell'):
            if cell.args[0] == name:
                return cell
        raise SystemExit(f'{self.path}: no cell {name}')

    def pin(self, cell, name):
        for kind in ('pin', 'bus'):
            for group in self.cell(cell).walk(kind):
                if group.args and group.args[0] == name:
                    return group
        raise SystemExit(f'{self.path}: no pin {cell}/{name}')

    def arcs(self, cell, pin, related, timing_type):
        found = [timing for timing in self.pin(cell, pin).walk('timing')
                 if timing.attrs.get('related_pin') == related
                 and timing.attrs.get('timing_type', 'combinational') == timing_type]
        if not found:
            raise SystemExit(f'{self.path}: no {timing_type} arc {cell}/{related} -> {pin}')
        return found

    def tables(self, cell, pin, related, timing_type, names):
        result = []
        for timing in self.arcs(cell, pin, related, timing_type):
            for name in names:
                for group in timing.find(name):
                    result.append((timing.attrs.get('when', ''), name, Table(group)))
        if not result:
            raise SystemExit(f'{self.path}: no {names} table on {cell}/{related} -> {pin}')
        return result

    def capacitance(self, cell, pin):
        return float(self.pin(cell, pin).attrs['capacitance'])


# Kit files

def kit_paths(corner):
    pdk = os.environ.get('PDK_ROOT')
    flow = os.environ.get('FLOW_HOME')
    if not pdk or not flow:
        raise SystemExit('PDK_ROOT and FLOW_HOME must be set')
    sram_corner = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m55C'}[corner]
    cell_corner = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}[corner]
    sram = f'{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_{sram_corner}.lib'
    cells = f'{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cell_corner}.lib'
    return sram, cells


def wire_rc(kind):
    path = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/setRC.tcl"
    if not os.path.isfile(path):
        raise SystemExit(f'missing {path}')
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ['set_wire_rc', f'-{kind}']:
                return float(words[words.index('-resistance') + 1]), float(words[words.index('-capacitance') + 1])
    raise SystemExit(f'{path}: no set_wire_rc -{kind}')


# Conditions of the derivation

SRAM = 'RM_IHPSG13_2P_256x32_c2_bm_bist'
FLOP = 'sg13g2_sdfrbpq_1'
LEAF = 'sg13g2_buf_8'
DELAY = 'sg13g2_dlygate4sd3_1'
DELAY_SMALL = 'sg13g2_dlygate4sd1_1'

PERIOD = 7.5
SETUP_UNCERTAINTY = 0.225
HOLD_UNCERTAINTY = 0.05
LATE = 1.134
EARLY = 0.95

# Slews sit on table points. The fast views are characterized at smaller slews, so the same
# index positions are used there (SRAM clock index 4, SRAM input index 2, flop clock index 2 or 1).
SLEWS = {
    'slow': {'sram_clock': 0.1920, 'sram_input': 0.0616, 'flop_clock': 0.1740},
    'fast': {'sram_clock': 0.1120, 'sram_input': 0.0344, 'flop_clock': 0.0966},
}
CLOCK_SLEW_LIMIT = 0.5
READ_WIRE_UM = 50.0
WRITE_WIRE_UM = 10.0
SRAM_CLOCK_WIRE_UM = 100.0
LEAF_LOAD = 0.0234

HOLD_PINS = ['A_DIN', 'A_ADDR', 'A_WEN', 'A_MEN', 'B_ADDR', 'B_REN', 'B_MEN']


def worst(entries, slew, load, pick):
    return pick(table.lookup(slew, load) for _, _, table in entries)


def stage(library, cell, pin, related, slew, load, pick=min):
    kind = 'rising_edge' if cell == FLOP else 'combinational'
    delays = library.tables(cell, pin, related, kind, ['cell_rise', 'cell_fall'])
    slews = library.tables(cell, pin, related, kind, ['rise_transition', 'fall_transition'])
    return worst(delays, slew, load, pick), worst(slews, slew, load, max)


def elmore(kind, length, load):
    resistance, capacitance = wire_rc(kind)
    return resistance * length * (capacitance * length / 2 + load), capacitance * length


def corner_figures(corner):
    sram_path, cell_path = kit_paths(corner)
    sram = Library(sram_path)
    cells = Library(cell_path)
    print(f'== {corner}: {os.path.basename(sram_path)} ({sram.temperature:g} C, {sram.voltage:g} V), '
          f'{os.path.basename(cell_path)} ({cells.temperature:g} C, {cells.voltage:g} V)')
    figures = {}
    sram_clock_slew = SLEWS[corner]['sram_clock']
    sram_input_slew = SLEWS[corner]['sram_input']
    flop_clock_slew = SLEWS[corner]['flop_clock']

    # read path, B_CLK to the R1 register
    flop_d = cells.capacitance(FLOP, 'D')
    wire_delay, wire_cap = elmore('signal', READ_WIRE_UM, flop_d)
    load = wire_cap + flop_d
    access_tables = sram.tables(SRAM, 'B_DOUT', 'B_CLK', 'rising_edge', ['cell_rise', 'cell_fall'])
    for _, name, table in access_tables:
        print(f'B_CLK->B_DOUT {name} {table.lookup(sram_clock_slew, load):.4f} ns '
              f'at ({table.where(sram_clock_slew, load)} pF)')
    access = worst(access_tables, sram_clock_slew, load, max)
    if corner == 'slow':
        limit_access = worst(access_tables, CLOCK_SLEW_LIMIT, load, max)
        print(f'B_CLK->B_DOUT at the {CLOCK_SLEW_LIMIT:g} ns clock transition limit {limit_access:.4f} ns, '
              f'slack {PERIOD - LATE * limit_access - SETUP_UNCERTAINTY:.3f} ns before setup and wire')
    dout_slew = worst(sram.tables(SRAM, 'B_DOUT', 'B_CLK', 'rising_edge', ['rise_transition', 'fall_transition']),
                      load, 0.0, max)
    setup_tables = cells.tables(FLOP, 'D', 'CLK', 'setup_rising', ['rise_constraint', 'fall_constraint'])
    for _, name, table in setup_tables:
        print(f'{FLOP} D setup {name} {table.lookup(dout_slew, flop_clock_slew):.4f} ns '
              f'at ({table.where(dout_slew, flop_clock_slew)})')
    setup = worst(setup_tables, dout_slew, flop_clock_slew, max)
    slack = PERIOD - LATE * (access + wire_delay) - setup - SETUP_UNCERTAINTY
    leaf_delay, _ = stage(cells, LEAF, 'X', 'A', flop_clock_slew, LEAF_LOAD)
    figures['clock_stage'] = stage(cells, LEAF, 'X', 'A', SLEWS['slow']['flop_clock'], LEAF_LOAD)[0]
    print(f'read: load {load * 1000:.1f} fF ({READ_WIRE_UM:g} um + D pin), access {access:.4f}, '
          f'aged {LATE * access:.4f}, wire {wire_delay * 1000:.1f} ps, DOUT slew {dout_slew:.4f}, '
          f'setup {setup:.4f}, slack {slack:.3f} ns (leaf {LEAF} {leaf_delay:.4f} ns not credited)')
    figures['read'] = (access, LATE * access, setup, wire_delay, slack, leaf_delay)

    # launch side of every SRAM input, W2 or R0 register then delay cells
    next_load = cells.capacitance(DELAY, 'A') + elmore('signal', WRITE_WIRE_UM, 0)[1]
    clock_wire, _ = elmore('clock', SRAM_CLOCK_WIRE_UM, sram.capacitance(SRAM, 'A_CLK'))
    tcq, slew = stage(cells, FLOP, 'Q', 'CLK', flop_clock_slew, next_load)
    chain = [tcq]
    for _ in range(3):
        delay, slew = stage(cells, DELAY, 'X', 'A', slew, next_load)
        chain.append(delay)
    small, _ = stage(cells, DELAY_SMALL, 'X', 'A', slew, next_load)
    print(f'launch: {FLOP} CLK->Q {tcq:.4f}, {DELAY} {chain[1]:.4f} / {chain[2]:.4f} / {chain[3]:.4f}, '
          f'{DELAY_SMALL} {small:.4f}, leaf {LEAF} {leaf_delay:.4f}, '
          f'SRAM clock wire {clock_wire * 1000:.1f} ps ({SRAM_CLOCK_WIRE_UM:g} um) (all ns, early values)')
    figures['launch'] = (tcq, chain[1:], small, leaf_delay, clock_wire)

    # late launch for the SRAM input setup, two delay cells
    leaf_late, _ = stage(cells, LEAF, 'X', 'A', flop_clock_slew, LEAF_LOAD, max)
    tcq_late, slew = stage(cells, FLOP, 'Q', 'CLK', flop_clock_slew, next_load, max)
    late_launch = leaf_late + tcq_late
    for _ in range(2):
        delay, slew = stage(cells, DELAY, 'X', 'A', slew, next_load, max)
        late_launch += delay
    figures['late_launch'] = late_launch

    # SRAM input hold and setup
    figures['pins'] = {}
    for pin in HOLD_PINS:
        clock = pin[0] + '_CLK'
        hold_tables = sram.tables(SRAM, pin, clock, 'hold_rising', ['rise_constraint', 'fall_constraint'])
        setup_tables = sram.tables(SRAM, pin, clock, 'setup_rising', ['rise_constraint', 'fall_constraint'])
        hold = worst(hold_tables, sram_clock_slew, sram_input_slew, max)
        sram_setup = worst(setup_tables, sram_clock_slew, sram_input_slew, max)
        where = hold_tables[0][2].where(sram_clock_slew, sram_input_slew)
        margins = []
        for count in range(4):
            launch = tcq + sum(chain[1:1 + count])
            margins.append(EARLY * launch - LATE * clock_wire - hold - HOLD_UNCERTAINTY)
        print(f'{pin:7s} hold {hold:.4f} setup {sram_setup:.4f} at ({where}); '
              f'margin with 0..3 cells ' + ' '.join(f'{m:+.3f}' for m in margins)
              + f'; with leaf credit +{EARLY * leaf_delay:.3f}')
        figures['pins'][pin] = (hold, sram_setup, margins)
        write_setup = PERIOD - LATE * late_launch - sram_setup - SETUP_UNCERTAINTY
        print(f'{pin:7s} setup slack with leaf and two delay cells {write_setup:.3f} ns')
    return figures


def main():
    results = {corner: corner_figures(corner) for corner in ('slow', 'fast')}
    print('== delay cells per SRAM input pin (no leaf credit, margin >= 0 at both corners)')
    for pin in HOLD_PINS:
        need = {}
        for corner in ('slow', 'fast'):
            margins = results[corner]['pins'][pin][2]
            need[corner] = next((count for count, margin in enumerate(margins) if margin >= 0), None)
        if None in need.values():
            raise SystemExit(f'{pin}: three delay cells are not enough')
        placed = max(need.values())
        slow_margin = results['slow']['pins'][pin][2][placed]
        fast_margin = results['fast']['pins'][pin][2][placed]
        print(f'{pin:7s} slow {need["slow"]} fast {need["fast"]} placed {placed} '
              f'margin slow {slow_margin:+.3f} fast {fast_margin:+.3f}')
    read_slow = results['slow']['read'][4]
    print(f'== read slack slow {read_slow:.3f} ns, fast {results["fast"]["read"][4]:.3f} ns')
    ratio = results['fast']['clock_stage'] / results['slow']['clock_stage']
    print(f'== fast over slow delay of {LEAF} at {SLEWS["slow"]["flop_clock"]:g} ns and {LEAF_LOAD:g} pF: '
          f'{ratio:.3f}')
    for corner in ('slow', 'fast'):
        tcq = results[corner]['launch'][0]
        print(f'{corner}: {FLOP} CLK->Q {tcq:.4f} ns, early derated {EARLY * tcq:.4f} ns')
    print(f'== hold lost per ns of clock path unshared on both sides: {LATE - EARLY:.3f} ns')
    for unshared in (0.5, 1.0, 1.5):
        slow = results['slow']['pins']['B_ADDR'][2][2] - (LATE - EARLY) * unshared
        fast = results['fast']['pins']['B_ADDR'][2][2] - (LATE - EARLY) * unshared * ratio
        print(f'B_ADDR, two cells, {unshared:g} ns unshared at slow ({unshared * ratio:.2f} at fast): '
              f'margin slow {slow:+.3f} fast {fast:+.3f}')


if __name__ == '__main__':
    main()
