import argparse
import csv
import math
import re
import sys


# LIBERTY TEXT
# A group is [name, args, items]; an item is a group or (name, value, kind),
# where kind is 'simple' (name : value;) or 'complex' (name(value);).
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                sys.exit(f"view_tables: cannot read Liberty text at offset {position}")
            return
        position = match.end()
        if match.group(1):
            continue
        yield match.group(0).strip()


def parse(text):
    # write_timing_model ends the cell's area line without a semicolon
    text = re.sub(r'^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$', r'\1;', text, flags=re.M)
    stream = list(tokens(text))
    index = 0

    def group_body():
        nonlocal index
        items = []
        while stream[index] != '}':
            name = stream[index]
            index += 1
            if stream[index] == ':':
                index += 1
                words = []
                while stream[index] != ';':
                    words.append(stream[index])
                    index += 1
                index += 1
                items.append((name, ' '.join(words), 'simple'))
            elif stream[index] == '(':
                index += 1
                words = []
                depth = 1
                while True:
                    token = stream[index]
                    index += 1
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        depth -= 1
                        if not depth:
                            break
                    words.append(token)
                args = ' '.join(words).replace(' , ', ', ')
                if stream[index] == '{':
                    index += 1
                    items.append([name, args, group_body()])
                    index += 1
                else:
                    if stream[index] == ';':
                        index += 1
                    items.append((name, args, 'complex'))
            else:
                sys.exit(f"view_tables: unexpected '{stream[index]}' after {name}")
        return items

    name = stream[0]
    if stream[1] != '(':
        sys.exit("view_tables: no library group")
    close = stream.index(')')
    index = close + 2
    library = [name, ' '.join(stream[2:close]), group_body()]
    return library


def write(group, depth=0):
    pad = '  ' * depth
    lines = [f"{pad}{group[0]}({group[1]}) {{"]
    for item in group[2]:
        if isinstance(item, list):
            lines.extend(write(item, depth + 1))
        elif item[2] == 'simple':
            lines.append(f"{pad}  {item[0]} : {item[1]};")
        else:
            lines.append(f"{pad}  {item[0]}({item[1]});")
    lines.append(f"{pad}}}")
    return lines


def groups(group, name):
    return [item for item in group[2] if isinstance(item, list) and item[0] == name]


def attribute(group, name):
    for item in group[2]:
        if not isinstance(item, list) and item[0] == name:
            return item[1]
    return None


def numbers(text):
    return [float(word) for word in text.replace('"', '').replace(',', ' ').split()]


def quoted(values):
    return '"' + ', '.join(f"{value:.5f}" for value in values) + '"'


# PINS
# Bus members are pin groups inside a bus group; every pin is found by name.
def all_pins(cell):
    found = {}
    for pin in groups(cell, 'pin'):
        found[pin[1].strip('"')] = pin
    for bus in groups(cell, 'bus'):
        for pin in groups(bus, 'pin'):
            found[pin[1].strip('"')] = pin
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', nargs='+', required=True, help='one model a clock slew, in the order of --clock-slews')
    parser.add_argument('--clock-slews', nargs='+', type=float, required=True)
    parser.add_argument('--data-slews', nargs='+', type=float, required=True)
    parser.add_argument('--clock-wires', nargs='+', type=float, required=True,
                        help='nominal wire delay from the clock pin to its first buffer, for each clock slew')
    parser.add_argument('--checks', required=True)
    parser.add_argument('--insertion-slew', type=float, required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    if len(args.models) != len(args.clock_slews) or len(args.clock_wires) != len(args.clock_slews):
        sys.exit("view_tables: one model is needed for each clock slew")
    if args.insertion_slew not in args.clock_slews:
        sys.exit("view_tables: the insertion slew must be one of the clock slews")

    models = [parse(open(path).read()) for path in args.models]
    library = models[0]
    cells = [groups(model, 'cell') for model in models]
    if any(len(found) != 1 for found in cells):
        sys.exit("view_tables: every model must hold exactly one cell")
    cell = cells[0][0]
    pins = [all_pins(found[0]) for found in cells]

    # CHECKS
    # One row a test_mode value, clock slew, data slew and port: the setup
    # and hold constraints of rising and falling data, empty where no path
    # is timed.
    checks = {}
    with open(args.checks) as handle:
        for row in csv.DictReader(handle):
            key = (float(row['clock_slew']), float(row['data_slew']))
            for field in ('setup_rise', 'setup_fall', 'hold_rise', 'hold_fall'):
                text = row[field]
                value = float(text) if text != '' else None
                if value is not None and not math.isfinite(value):
                    sys.exit(f"view_tables: {row['port']} {field} is not a number: {text}")
                checks.setdefault(row['port'], {}).setdefault(row['test_mode'], {}) \
                    .setdefault(field, {})[key] = value
    grid = [(clock, data) for clock in args.clock_slews for data in args.data_slews]
    for port, modes in checks.items():
        if set(modes) != {'0', '1'}:
            sys.exit(f"view_tables: {port} is not measured at both values of test_mode")

    # TEMPLATES
    loads = None
    for item in list(library[2]):
        if isinstance(item, list) and item[0] == 'lu_table_template':
            if attribute(item, 'variable_1') == 'total_output_net_capacitance':
                loads = numbers([entry for entry in item[2] if entry[0] == 'index_1'][0][1])
    if loads is None:
        sys.exit("view_tables: the model has no load template")
    clock_index = quoted(args.clock_slews)
    data_index = quoted(args.data_slews)
    load_index = quoted(loads)
    templates = [
        ['lu_table_template', 'delay_clock_load', [
            ('variable_1', 'input_net_transition', 'simple'),
            ('variable_2', 'total_output_net_capacitance', 'simple'),
            ('index_1', clock_index, 'complex'), ('index_2', load_index, 'complex')]],
        ['lu_table_template', 'check_clock_data', [
            ('variable_1', 'related_pin_transition', 'simple'),
            ('variable_2', 'constrained_pin_transition', 'simple'),
            ('index_1', clock_index, 'complex'), ('index_2', data_index, 'complex')]],
    ]
    position = max(index for index, item in enumerate(library[2])
                   if isinstance(item, list) and item[0] == 'lu_table_template') + 1
    library[2][position:position] = templates

    # OUTPUT ARCS
    # Each delay and transition table over load becomes a table over the
    # clock slew at the pin and the load.
    insertion_model = args.clock_slews.index(args.insertion_slew)
    arcs = 0
    for name, pin in pins[0].items():
        if name in ('VDD', 'VSS'):
            continue
        for arc_index, timing in enumerate(groups(pin, 'timing')):
            kind = attribute(timing, 'timing_type')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                other = groups(pins[insertion_model][name], 'timing')[arc_index]
                timing[2] = other[2]
                for table in groups(timing, 'cell_rise') + groups(timing, 'cell_fall'):
                    values = [entry for entry in table[2] if entry[0] == 'values'][0][1]
                    table[2] = [('values', quoted([value - args.clock_wires[insertion_model]
                                                   for value in numbers(values)]), 'complex')]
                continue
            if kind != 'rising_edge':
                continue
            for table_index, table in enumerate(list(timing[2])):
                if not isinstance(table, list):
                    continue
                rows = []
                for model_pins, wire in zip(pins, args.clock_wires):
                    other = groups(model_pins[name], 'timing')[arc_index][2][table_index]
                    if other[0] != table[0] or other[1] != 'template_1':
                        sys.exit(f"view_tables: {name} arc {arc_index} differs between models")
                    values = numbers([entry for entry in other[2] if entry[0] == 'values'][0][1])
                    if table[0] in ('cell_rise', 'cell_fall'):
                        values = [value - wire for value in values]
                    rows.append(quoted(values))
                table[1] = 'delay_clock_load'
                table[2] = [('index_1', clock_index, 'complex'), ('index_2', load_index, 'complex'),
                            ('values', ', '.join(rows), 'complex')]
            arcs += 1

    # INPUT CHECKS
    # The model's scalar checks are replaced by the derated ones. Where a
    # check differs with test_mode, each value of it gets its own arc under
    # a condition, which the top's case analysis on test_mode selects. A
    # port that the model checks but no timed path reaches stops the merge.
    def tables(measured, kind):
        found = {}
        for edge in ('rise', 'fall'):
            table = measured.get(f'{kind}_{edge}', {})
            if all(table.get(point) is None for point in grid):
                continue
            if any(table.get(point) is None for point in grid):
                sys.exit(f"view_tables: {name} {kind} {edge} is timed at some slews only")
            found[edge] = [[table[(clock, data)] for data in args.data_slews] for clock in args.clock_slews]
        return found

    def same(first, second):
        return first.keys() == second.keys() and all(
            abs(a - b) < 1e-5 for edge in first for row_a, row_b in zip(first[edge], second[edge])
            for a, b in zip(row_a, row_b))

    replaced = 0
    conditional = []
    for name, pin in pins[0].items():
        if attribute(pin, 'direction') != 'input' or name == args.clock:
            continue
        model_checks = {attribute(timing, 'timing_type').split('_')[0] for timing in groups(pin, 'timing')}
        measured = checks.get(name, {'0': {}, '1': {}})
        functional = {kind for kind in ('setup', 'hold') if tables(measured['0'], kind)}
        if model_checks - functional:
            sys.exit(f"view_tables: {name} has model checks {sorted(model_checks)} but timed {sorted(functional)}")
        new_items = [item for item in pin[2] if not (isinstance(item, list) and item[0] == 'timing')]
        for kind in ('hold', 'setup'):
            cases = {mode: tables(measured[mode], kind) for mode in ('0', '1')}
            if same(cases['0'], cases['1']):
                cases = {None: cases['0']}
            else:
                conditional.append(f"{name} {kind}")
            for mode, found in cases.items():
                if not found:
                    continue
                items = [('related_pin', f'"{args.clock}"', 'simple'), ('timing_type', f'{kind}_rising', 'simple')]
                if mode is not None:
                    condition = 'test_mode' if mode == '1' else '!test_mode'
                    items += [('when', f'"{condition}"', 'simple'), ('sdf_cond', f'"{condition}"', 'simple')]
                for edge, rows in found.items():
                    values = ', '.join(quoted(row) for row in rows)
                    items.append([f'{edge}_constraint', 'check_clock_data', [('values', values, 'complex')]])
                new_items.append(['timing', '', items])
        pin[2] = new_items
        replaced += 1
    unknown = set(checks) - set(pins[0])
    if unknown:
        sys.exit(f"view_tables: checks for ports the model does not have: {sorted(unknown)[:5]}")

    # SUPPLIES AND SLEW LIMITS
    # The supply pins are taken out, because the top's netlist never connects
    # them. Every input may be driven up to the last slew of the tables.
    limit = f"{max(max(args.clock_slews), max(args.data_slews)):.2f}"
    for container in [cell] + groups(cell, 'bus'):
        container[2] = [item for item in container[2]
                        if not (isinstance(item, list) and item[0] == 'pin' and item[1].strip('"') in ('VDD', 'VSS'))]
    for name, pin in all_pins(cell).items():
        if attribute(pin, 'direction') == 'input':
            pin[2] = [item for item in pin[2] if isinstance(item, list) or item[0] != 'max_transition']
            pin[2].insert(1, ('max_transition', limit, 'simple'))

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(write(library)) + '\n')
    print(f"view_tables: {args.output}: {arcs} output arcs over {len(args.clock_slews)} clock slews, "
          f"{replaced} inputs with derated checks over {len(grid)} slew pairs, "
          f"conditional on test_mode: {', '.join(conditional) or 'none'}")


if __name__ == '__main__':
    main()
