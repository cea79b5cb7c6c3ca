#!/usr/bin/env python3
"""Functional ECO patch: copies the fan-in cones of changed and new registers.

Reads the connectivity of the routed database and of the patched synthesized
netlist (scripts/eco_dump.tcl), simulates both from the same random register,
port and macro values, and finds every register, clock gate, macro or port
input whose function differs or that is new. Each such input's cone is
copied from the new netlist until it reaches a net whose values equal those
of a net in the routed database, which is then reused. Writes the edits as
Tcl for flow/bank_lock_eco.tcl and a summary in JSON.
"""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256                       # 16,384 random patterns
BITS = WORDS * 64
BALANCE = 256                     # a reused net must differ from a constant in this many patterns
FANOUT_LIMIT = 8


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M)) \
            or 'clock_gating_integrated_cell' in body
        pins = {}
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
            pin_start = pin.end()
            depth = 1
            end = pin_start
            while depth:
                char = body[end]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                end += 1
            pin_body = body[pin_start:end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            clock = re.search(r'clock\s*:\s*true', pin_body)
            pins[pin.group(1)] = {
                'direction': direction.group(1) if direction else None,
                'function': function.group(1) if function else None,
                'clock': bool(clock),
            }
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def compile_function(expression, inputs):
    code = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    code = re.sub(r'\b1\b', 'ONES', code)
    code = re.sub(r'\b0\b', 'ZEROS', code)
    for name in re.findall(r'[A-Za-z_]\w*', code):
        if name not in inputs and name not in ('ONES', 'ZEROS'):
            raise ValueError(f'function {expression} names {name}')
    return compile(code, expression, 'eval')


# DESIGN
class Design:
    def __init__(self, path, cells):
        self.insts = {}
        self.pins = defaultdict(list)
        self.ports = {}
        self.net_type = {}
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'I':
                self.insts[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
            elif fields[0] == 'T':
                self.pins[fields[1]].append((fields[2], fields[3], fields[4]))
            elif fields[0] == 'P':
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == 'N':
                self.net_type[fields[1]] = fields[2]
            else:
                raise ValueError(f'{path}: unparsed line {line!r}')
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (io, net) in self.ports.items():
            if io == 'INPUT':
                self.driver[net] = ('port', port)
            else:
                self.loads[net].append(('port', port))
        for inst, pins in self.pins.items():
            for pin, io, net in pins:
                if io == 'OUTPUT':
                    if net in self.driver:
                        raise ValueError(f'{net} has two drivers')
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def kind(self, inst):
        master = self.master(inst)
        if master not in self.cells:
            return 'block'
        cell = self.cells[master]
        if cell['sequential']:
            return 'sequential'
        if not any(pin['direction'] == 'output' for pin in cell['pins'].values()):
            return 'physical'
        return 'logic'

    def pin_net(self, inst, pin):
        for name, io, net in self.pins[inst]:
            if name == pin:
                return net
        return None


def source_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    return np.random.Generator(np.random.PCG64(seed)).integers(0, 2**64, WORDS, dtype=np.uint64, endpoint=False)


ONES = np.full(WORDS, np.uint64(2**64 - 1))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def simulate(design, alias=None):
    """Values of every net. alias maps a register to the one whose values it takes."""
    alias = alias or {}
    values = {}
    for net, (inst, pin) in design.driver.items():
        if inst == 'port':
            values[net] = source_words('port:' + pin)
            continue
        kind = design.kind(inst)
        if kind == 'block':
            values[net] = source_words(f'block:{inst}:{pin}')
        elif kind == 'sequential':
            base = 'Q' if pin in ('Q', 'Q_N') else pin
            words = source_words(f'register:{alias.get(inst, inst)}:{base}')
            values[net] = ~words if pin == 'Q_N' else words
    pending = {}
    waiting = defaultdict(list)
    for inst in design.insts:
        if design.kind(inst) != 'logic':
            continue
        inputs = [(pin, net) for pin, io, net in design.pins[inst] if io != 'OUTPUT']
        missing = {net for pin, net in inputs if net not in values}
        pending[inst] = missing
        for net in missing:
            waiting[net].append(inst)
    ready = [inst for inst, missing in pending.items() if not missing]
    cell_code = {}
    while ready:
        inst = ready.pop()
        master = design.master(inst)
        inputs = {pin: values[net] for pin, io, net in design.pins[inst] if io != 'OUTPUT'}
        for pin, io, net in design.pins[inst]:
            if io != 'OUTPUT':
                continue
            function = design.cells[master]['pins'][pin]['function']
            key = (master, pin)
            if key not in cell_code:
                cell_code[key] = compile_function(function, design.cells[master]['pins'])
            result = eval(cell_code[key], {'ONES': ONES, 'ZEROS': ZEROS}, inputs)
            values[net] = np.broadcast_to(result, (WORDS,)).astype(np.uint64)
            for load in waiting.pop(net, []):
                pending[load].discard(net)
                if not pending[load]:
                    ready.append(load)
    unresolved = [inst for inst, missing in pending.items() if missing]
    return values, unresolved


def signature(words):
    return hashlib.sha256(words.tobytes()).hexdigest()


def balanced(words):
    ones = int(np.unpackbits(words.view(np.uint8)).sum())
    return BALANCE <= ones <= BITS - BALANCE


# SINKS
# Every input of a register, latch, clock gate, macro or partition, and every
# output port. Clock pins are compared by the clock that reaches them. The
# scan chains exist only in the layout, so their pins are left out.
SCAN_PINS = re.compile(r'^(SCD|SCE|scan_in\[\d+\])$')
SCAN_PORTS = re.compile(r'^scan_out\[\d+\]$')


def sinks(design):
    result = {}
    for inst in design.insts:
        kind = design.kind(inst)
        if kind not in ('sequential', 'block'):
            continue
        for pin, io, net in design.pins[inst]:
            if io == 'OUTPUT' or SCAN_PINS.match(pin):
                continue
            result[(inst, pin)] = net
    for port, (io, net) in design.ports.items():
        if io == 'OUTPUT' and not SCAN_PORTS.match(port):
            result[('port', port)] = net
    return result


def is_clock_pin(design, inst, pin):
    if inst == 'port':
        return False
    master = design.master(inst)
    if master not in design.cells:
        return pin in ('A_CLK', 'B_CLK', 'clk', 'reg_clk')
    return design.cells[master]['pins'].get(pin, {}).get('clock', False) or pin == 'CLK'


def clock_source(design, net, values=None):
    """The clock gate, or the port, whose clock reaches a net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        inst, pin = design.driver.get(net, (None, None))
        if inst is None:
            return ('undriven', net)
        if inst == 'port':
            return ('port', pin)
        kind = design.kind(inst)
        if kind == 'sequential':
            return ('gate', inst)
        if kind != 'logic':
            return ('block', inst)
        inputs = [n for p, io, n in design.pins[inst] if io != 'OUTPUT']
        if len(inputs) != 1:
            return ('logic', inst)
        net = inputs[0]
    return ('loop', net)


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--old', required=True, help='dump of the routed database')
    parser.add_argument('--new', required=True, help='dump of the patched synthesized netlist')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--prefix', default='eco_lock')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    old_values, old_loops = simulate(old)
    new_values, new_loops = simulate(new)
    if old_loops or new_loops:
        sys.exit(f'eco_patch: combinational loops or undriven cones: {old_loops[:5]} {new_loops[:5]}')

    # MERGED REGISTERS
    # Synthesis merges registers of equal next state within a module. A
    # register of the new netlist that the routed database lacks is taken as
    # merged into one of it whose D has the same values under the same clock.
    old_d = defaultdict(list)
    for inst in old.insts:
        if old.kind(inst) == 'sequential' and old.pin_net(inst, 'D'):
            words = old_values[old.pin_net(inst, 'D')]
            if balanced(words):
                old_d[signature(words)].append(inst)
    alias = {}
    for _ in range(10):
        found = {}
        for inst in new.insts:
            if new.kind(inst) != 'sequential' or inst in old.insts or not new.pin_net(inst, 'D'):
                continue
            words = new_values[new.pin_net(inst, 'D')]
            for candidate in old_d.get(signature(words), []) if balanced(words) else []:
                if clock_source(old, old.pin_net(candidate, 'CLK')) [1].replace('clone_1_', '') \
                        == clock_source(new, new.pin_net(inst, 'CLK'))[1]:
                    found[inst] = candidate
                    break
        if found == alias:
            break
        alias = found
        new_values, _ = simulate(new, alias)
    else:
        sys.exit('eco_patch: merged registers do not settle')

    # NEW STATE
    # Nets whose cone reaches a new register are never reused, however rarely
    # their values differ from a routed net's.
    fresh = [inst for inst in new.insts
             if new.kind(inst) == 'sequential' and inst not in old.insts and inst not in alias]
    tainted = set()
    frontier = [net for inst in fresh for pin, io, net in new.pins[inst] if io == 'OUTPUT']
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in new.loads[net]:
            if inst != 'port' and new.kind(inst) == 'logic':
                frontier.extend(n for p, io, n in new.pins[inst] if io == 'OUTPUT')

    by_signature = defaultdict(list)
    for net, words in old_values.items():
        if old.net_type.get(net) in ('CLOCK', 'POWER', 'GROUND'):
            continue
        by_signature[signature(words)].append(net)

    # changed and new sinks
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    changed = []
    new_registers = []
    for (inst, pin), net in sorted(new_sinks.items()):
        if inst in alias:
            continue
        if inst != 'port' and inst not in old.insts:
            if inst not in new_registers:
                new_registers.append(inst)
            continue
        if (inst, pin) not in old_sinks:
            sys.exit(f'eco_patch: {inst}/{pin} is not connected in the routed database')
        old_net = old_sinks[(inst, pin)]
        if is_clock_pin(new, inst, pin):
            new_clock = clock_source(new, net)
            old_clock = clock_source(old, old_net)
            same = new_clock == old_clock or (new_clock[0] == 'port' and old_clock == new_clock) \
                or (new_clock[0] == 'gate' and old_clock[0] == 'gate'
                    and old_clock[1].replace('clone_1_', '') == new_clock[1]) \
                or (new_clock == ('port', 'clk') and old_clock[0] in ('port', 'logic') and old_clock[1] in ('clk',))
            if not same and not (new_clock[0] == 'port' and old_clock[0] != 'gate'):
                changed.append(((inst, pin), 'clock', new_clock, old_clock))
            continue
        if net in tainted or signature(new_values[net]) != signature(old_values[old_net]):
            changed.append(((inst, pin), 'data', net, old_net))
    removed_registers = sorted(inst for inst in old.insts
                               if old.kind(inst) == 'sequential' and inst not in new.insts
                               and not inst.startswith(('clone_', 'scan_lockup')))

    # cone copy
    created = {}          # new netlist instance -> name in the patch
    created_nets = {}     # new netlist net -> name in the patch
    matched = {}          # new netlist net -> list of routed nets
    connections = []      # (instance in patch, pin, net token)
    clock_requests = []   # (instance in patch, pin, clock source)
    output_of = set()     # (instance in patch, output pin)
    counter = [0]

    def resolve(net):
        if net in created_nets:
            return ('new', created_nets[net])
        if net in matched:
            return ('old', matched[net])
        words = new_values[net]
        candidates = by_signature.get(signature(words), [])
        driver = new.driver.get(net)
        if candidates and balanced(words) and net not in tainted:
            matched[net] = candidates
            return ('old', candidates)
        if driver is None:
            sys.exit(f'eco_patch: {net} has no driver in the new netlist')
        inst, pin = driver
        if inst == 'port':
            return ('old', [old.ports[pin][1]])
        kind = new.kind(inst)
        if inst in alias:
            inst = alias[inst]
        if kind in ('sequential', 'block') and inst in old.insts:
            old_net = old.pin_net(inst, pin)
            if old_net is None:
                sys.exit(f'eco_patch: {inst}/{pin} has no net in the routed database')
            return ('old', [old_net])
        name = f'{args.prefix}_net_{len(created_nets)}'
        created_nets[net] = name
        copy(inst)
        return ('new', name)

    def copy(inst):
        if inst in created:
            return
        kind = new.kind(inst)
        if kind == 'sequential' or kind == 'block':
            name = inst
        else:
            name = f'{args.prefix}_cell_{counter[0]}'
            counter[0] += 1
        created[inst] = name
        for pin, io, net in new.pins[inst]:
            if io == 'OUTPUT':
                output_of.add((name, pin))
                if net not in created_nets:
                    created_nets[net] = f'{args.prefix}_net_{len(created_nets)}'
                connections.append((name, pin, ('new', created_nets[net])))
        for pin, io, net in new.pins[inst]:
            if io == 'OUTPUT':
                continue
            if is_clock_pin(new, inst, pin):
                source = clock_source(new, net)
                if source[0] == 'gate' and source[1] not in old.insts:
                    copy(source[1])
                    connections.append((name, pin, resolve(net)))
                else:
                    clock_requests.append((name, pin, source))
                continue
            connections.append((name, pin, resolve(net)))

    for register in new_registers:
        copy(register)
    rewired = []
    for (inst, pin), kind, net, old_net in changed:
        if kind == 'clock':
            sys.exit(f'eco_patch: clock of {inst}/{pin} changes from {old_net} to {net}; not supported')
        rewired.append((inst, pin, old_net, resolve(net)))

    # positions of the new cells: mean of their placed neighbours
    def old_driver_xy(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'port':
            return None
        _, x, y, _ = old.insts[driver[0]]
        return (x, y)

    net_driver_cell = {}
    net_load_cells = defaultdict(list)
    neighbours = defaultdict(list)
    for name, pin, (side, value) in connections:
        if side == 'new' and (name, pin) in output_of:
            net_driver_cell[value] = name
        elif side == 'new':
            net_load_cells[value].append(name)
        else:
            xy = old_driver_xy(value[0])
            if xy:
                neighbours[name].append(xy)
    for inst, pin, old_net, (side, value) in rewired:
        if side == 'new' and inst != 'port':
            _, x, y, _ = old.insts[inst]
            neighbours[net_driver_cell[value]].append((x, y))
    for name, pin, source in clock_requests:
        if source[0] == 'gate' and source[1] in old.insts:
            _, x, y, _ = old.insts[source[1]]
            neighbours[name].append((x, y))
    anchors = [xy for points in neighbours.values() for xy in points]
    if not anchors:
        sys.exit('eco_patch: no placed neighbour for any new cell')
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    position = {name: centre for name in created.values()}
    links = defaultdict(set)
    for net, driver_name in net_driver_cell.items():
        for load in net_load_cells[net]:
            links[driver_name].add(load)
            links[load].add(driver_name)
    for _ in range(50):
        for name in position:
            points = list(neighbours[name]) + [position[other] for other in links[name]]
            if points:
                position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # nearest routed net among equal ones
    old_fanout = {net: len(loads) for net, loads in old.loads.items()}
    extra_loads = defaultdict(int)

    def choose(candidates, xy):
        def cost(net):
            driver = old_driver_xy(net)
            distance = math.hypot(driver[0] - xy[0], driver[1] - xy[1]) if driver else 0.0
            full = old_fanout.get(net, 0) + extra_loads[net] >= FANOUT_LIMIT
            return (full, distance)
        best = min(candidates, key=cost)
        extra_loads[best] += 1
        return best

    # TCL
    out = open(args.tcl, 'w')
    added = sorted(set(created.values()))
    masters = {created[i]: new.master(i) for i in created}
    for name in added:
        x, y = position[name]
        out.write(f'eco_cell {{{name}}} {masters[name]} {int(x)} {int(y)}\n')
    for net in sorted(set(created_nets.values())):
        out.write(f'eco_net {{{net}}}\n')
    for name, pin, (side, value) in connections:
        net = value if side == 'new' else choose(value, position[name])
        out.write(f'eco_connect {{{name}}} {pin} {{{net}}}\n')
    for inst, pin, old_net, (side, value) in rewired:
        _, x, y, _ = old.insts[inst] if inst != 'port' else (None, 0, 0, None)
        net = value if side == 'new' else choose(value, (x, y))
        if inst == 'port':
            out.write(f'eco_port {{{pin}}} {{{net}}}\n')
        else:
            out.write(f'eco_connect {{{inst}}} {pin} {{{net}}}\n')
    for name, pin, source in clock_requests:
        out.write(f'eco_clock {{{name}}} {pin} {source[0]} {{{source[1]}}}\n')
    out.close()

    summary = {
        'changed_inputs': [f'{inst}/{pin}' for (inst, pin), *_ in changed],
        'new_registers': new_registers,
        'cells_added': added,
        'masters': masters,
        'nets_added': len(created_nets),
        'reused_nets': len(matched),
        'clock_requests': [[name, pin, list(source)] for name, pin, source in clock_requests],
        'removed_registers': removed_registers,
        'merged_registers': alias,
    }
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print(f'eco_patch: {len(changed)} changed inputs, {len(new_registers)} new registers, '
          f'{len(added)} cells to add, {len(matched)} nets reused')


if __name__ == '__main__':
    main()
