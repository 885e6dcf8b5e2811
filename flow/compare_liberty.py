#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter

TOKEN = re.compile(r'''
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!]+)
  | (?P<mark>[(){}:;,])
''', re.S | re.X)

DEFAULTS = ('default_max_transition', 'default_max_fanout', 'default_fanout_load',
            'default_max_capacitance', 'default_input_pin_cap', 'default_output_pin_cap',
            'nom_process', 'nom_voltage', 'nom_temperature', 'time_unit', 'voltage_unit',
            'current_unit', 'capacitive_load_unit', 'pulling_resistance_unit',
            'leakage_power_unit', 'delay_model', 'input_threshold_pct_rise',
            'output_threshold_pct_rise', 'slew_lower_threshold_pct_rise',
            'slew_upper_threshold_pct_rise', 'slew_derate_from_library')
LIMITS = ('capacitance', 'rise_capacitance', 'fall_capacitance', 'rise_capacitance_range',
          'fall_capacitance_range', 'min_capacitance', 'max_capacitance', 'max_transition',
          'max_fanout', 'fanout_load')
DELAYS = ('cell_rise', 'cell_fall')
TRANSITIONS = ('rise_transition', 'fall_transition')
CONSTRAINTS = ('rise_constraint', 'fall_constraint')
SHORT_NAMES = {'input_net_transition': 'slew', 'total_output_net_capacitance': 'load',
               'constrained_pin_transition': 'data slew', 'related_pin_transition': 'clock slew'}


# LIBERTY PARSER

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def name(self):
        return f'{self.kind} ({", ".join(self.args)})'


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f'{path}:{line}: cannot parse text starting {text[position:position + 40]!r}')
        if match.lastgroup == 'string':
            tokens.append(('string', re.sub(r'\\\r?\n', '', match.group()[1:-1]), line))
        elif match.lastgroup in ('word', 'mark'):
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count('\n')
        position = match.end()
    return tokens


def parse(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    position = 0
    open_groups = []

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 1
        sys.exit(f'{path}:{line}: {message}')

    def take():
        nonlocal position
        if position >= len(tokens):
            if open_groups:
                group = open_groups[-1]
                fail(f'end of file inside {group.name()} opened at line {group.line}')
            fail('end of file where a library group was expected')
        position += 1
        return tokens[position - 1]

    def expect(mark):
        kind, text, _ = take()
        if (kind, text) != ('mark', mark):
            fail(f'expected {mark!r}, found {text!r}')

    def arguments():
        args = []
        while True:
            kind, text, _ = take()
            if (kind, text) == ('mark', ')') and not args:
                return args
            if kind == 'mark':
                fail(f'expected an argument, found {text!r}')
            args.append(text)
            kind, text, _ = take()
            if (kind, text) == ('mark', ')'):
                return args
            if (kind, text) != ('mark', ','):
                fail(f'expected "," or ")", found {text!r}')

    def body(group):
        open_groups.append(group)
        while True:
            kind, text, line = take()
            if (kind, text) == ('mark', '}'):
                open_groups.pop()
                return group
            if kind != 'word':
                fail(f'expected an attribute or group in {group.name()}, found {text!r}')
            mark = take()[:2]
            if mark == ('mark', ':'):
                value_kind, value, _ = take()
                if value_kind == 'mark':
                    fail(f'expected a value for {text}, found {value!r}')
                expect(';')
                group.attrs[text] = value
            elif mark == ('mark', '('):
                args = arguments()
                after = take()[:2]
                if after == ('mark', '{'):
                    group.groups.append(body(Group(text, args, line)))
                elif after == ('mark', ';'):
                    group.attrs.setdefault(text, []).append(args)
                else:
                    fail(f'expected "{{" or ";" after {text} ({", ".join(args)})')
            else:
                fail(f'expected ":" or "(" after {text!r}')

    kind, text, line = take()
    if (kind, text) != ('word', 'library'):
        fail(f'expected "library", found {text!r}')
    expect('(')
    library = Group('library', arguments(), line)
    expect('{')
    body(library)
    if position != len(tokens):
        fail(f'text after the end of {library.name()}')
    return library


# VALUES AND TABLES

def numbers(value):
    if isinstance(value, str):
        value = [[value]]
    return [float(item) for args in value for arg in args for item in arg.split(',') if item.strip()]


def same(left, right):
    if left == right:
        return True
    if left is None or right is None:
        return False
    try:
        return numbers(left) == numbers(right)
    except ValueError:
        return False


def table(group):
    index_1 = numbers(group.attrs.get('index_1', []))
    index_2 = numbers(group.attrs.get('index_2', []))
    rows = [numbers(arg) for args in group.attrs['values'] for arg in args]
    if not index_2:
        index_2 = [0.0]
        rows = [[value] for row in rows for value in row]
    return index_1, index_2, rows


def segment(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(bisect.bisect_right(axis, point) - 1, len(axis) - 2))
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def lookup(values, point_1, point_2):
    index_1, index_2, rows = values
    i0, i1, u = segment(index_1, point_1)
    j0, j1, v = segment(index_2, point_2)
    return ((1 - u) * (1 - v) * rows[i0][j0] + (1 - u) * v * rows[i0][j1]
            + u * (1 - v) * rows[i1][j0] + u * v * rows[i1][j1])


# CELLS, PINS AND ARCS

def identity(group):
    attrs = group.attrs
    return (group.kind, tuple(group.args), attrs.get('related_pin', ''),
            attrs.get('timing_type', ''), attrs.get('timing_sense', ''), attrs.get('when', ''))


def children(group):
    found = {}
    seen = Counter()
    for child in group.groups:
        key = identity(child)
        seen[key] += 1
        found[key + (seen[key],)] = child
    return found


def arcs(cell):
    found = {}
    for pin in cell.groups:
        if pin.kind != 'pin':
            continue
        for key, timing in children(pin).items():
            if key[0] == 'timing':
                found[(pin.args[0],) + key[2:]] = timing
    return found


def arc_name(key):
    pin, related, timing_type, sense, when, occurrence = key
    text = f'{related}->{pin} {timing_type or "combinational"}'
    if when:
        text += f' when {when}'
    return text + (f' #{occurrence}' if occurrence > 1 else '')


def differences(left, right):
    for name in sorted(set(left.attrs) | set(right.attrs)):
        if not same(left.attrs.get(name), right.attrs.get(name)):
            yield f'{left.kind}.{name}'
    left_children = children(left)
    right_children = children(right)
    for key in sorted(set(left_children) | set(right_children), key=str):
        if key in left_children and key in right_children:
            yield from differences(left_children[key], right_children[key])
        else:
            yield f'{key[0]} group present in one file only'


def pins(cell):
    return {pin.args[0]: pin for pin in cell.groups if pin.kind == 'pin'}


# COMPARISON OF ONE USED CELL

def change_text(name, before, after):
    text = f'{name} {shown(before)} -> {shown(after)}'
    try:
        return text + f' ({(float(after) - float(before)) / float(before) * 100:+.4f} %)'
    except (TypeError, ValueError, ZeroDivisionError):
        return text


def compare_cell(reference, other):
    result = {'limits': [], 'arcs': [], 'missing': [], 'index': False, 'delay': [],
              'transition': 0.0, 'constraint': 0.0, 'range': [0.0, 0.0, 0.0, 0.0]}

    for attr in ('area', 'cell_footprint', 'dont_use', 'dont_touch'):
        if not same(reference.attrs.get(attr), other.attrs.get(attr)):
            result['limits'].append(change_text(attr, reference.attrs.get(attr), other.attrs.get(attr)))
    reference_pins = pins(reference)
    other_pins = pins(other)
    for name in sorted(set(reference_pins) | set(other_pins)):
        if name not in reference_pins or name not in other_pins:
            result['missing'].append(f'pin {name}')
            continue
        for attr in LIMITS:
            before = reference_pins[name].attrs.get(attr)
            after = other_pins[name].attrs.get(attr)
            if not same(before, after):
                result['limits'].append(change_text(f'{name}.{attr}', before, after))

        # STA takes the range ends as the early and late pin load, not the nominal value.
        for edge in ('rise', 'fall'):
            for column, pin in ((0, reference_pins[name]), (2, other_pins[name])):
                if f'{edge}_capacitance_range' in pin.attrs:
                    low, high = numbers(pin.attrs[f'{edge}_capacitance_range'])
                    nominal = float(pin.attrs.get(f'{edge}_capacitance', pin.attrs.get('capacitance')))
                    result['range'][column] = min(result['range'][column], (low - nominal) / nominal)
                    result['range'][column + 1] = max(result['range'][column + 1], (high - nominal) / nominal)

    reference_arcs = arcs(reference)
    other_arcs = arcs(other)
    for key in sorted(set(reference_arcs) | set(other_arcs), key=str):
        if key not in reference_arcs or key not in other_arcs:
            result['missing'].append(arc_name(key))
            continue
        worst = (0.0, '', 0.0)
        for kind in DELAYS + TRANSITIONS + CONSTRAINTS:
            before = next((g for g in reference_arcs[key].groups if g.kind == kind), None)
            after = next((g for g in other_arcs[key].groups if g.kind == kind), None)
            if before is None and after is None:
                continue
            if before is None or after is None:
                result['missing'].append(f'{arc_name(key)} {kind}')
                continue
            before = table(before)
            after = table(after)
            if before[:2] != after[:2]:
                result['index'] = True
            for i, point_1 in enumerate(before[0]):
                for j, point_2 in enumerate(before[1]):
                    old = before[2][i][j]
                    change = lookup(after, point_1, point_2) - old
                    worst = max(worst, (abs(change), kind, old))
                    if kind in DELAYS:
                        result['delay'].append((change, change / old if old else 0.0))
                    elif kind in TRANSITIONS:
                        result['transition'] = max(result['transition'], change, key=abs)
                    else:
                        result['constraint'] = max(result['constraint'], change, key=abs)
        if worst[0] > 0.0:
            result['arcs'].append((key,) + worst)
    result['arc_count'] = len(reference_arcs)
    return result


# OUTPUT

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print('\n'.join(lines))


def shown(value):
    if isinstance(value, list):
        return '; '.join(f'({", ".join(args)})' for args in value)
    return value


def revision(library, path):
    match = re.search(r'Revision:\s*([\w.]+)', library.attrs.get('revision', ''))
    return match.group(1) if match else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference', help='Liberty file taken as the baseline')
    parser.add_argument('other', help='Liberty file compared against it')
    parser.add_argument('netlist', help='gate-level Verilog netlist')
    options = parser.parse_args()

    reference = parse(options.reference)
    other = parse(options.other)
    for library in (reference, other):
        if library.attrs.get('time_unit') != '1ns':
            sys.exit(f'{library.name()}: time_unit is {library.attrs.get("time_unit")}, expected 1ns')
    old_name = revision(reference, options.reference)
    new_name = revision(other, options.other)
    reference_cells = {g.args[0]: g for g in reference.groups if g.kind == 'cell'}
    other_cells = {g.args[0]: g for g in other.groups if g.kind == 'cell'}

    # used cells
    with open(options.netlist) as handle:
        counts = Counter(re.findall(r'^\s*(sg13g2_\w+)\s+\S+\s*\(', handle.read(), re.M))
    if not counts:
        sys.exit(f'{options.netlist}: no sg13g2 instances found')
    unknown = sorted(name for name in counts if name not in reference_cells or name not in other_cells)
    if unknown:
        sys.exit(f'{options.netlist}: cells missing from a Liberty file: {" ".join(unknown)}')

    print(f'Liberty comparison for {reference.args[0]}, written by flow/compare_liberty.py')
    print(f'Baseline {old_name}: {options.reference}')
    print(f'Compared {new_name}: {options.other}')
    print(f'Netlist: {options.netlist} ({sum(counts.values())} instances of {len(counts)} cells)')
    print(f'Every change is {new_name} minus {old_name}, so a positive delay change means {new_name} is slower.')

    # library defaults
    print('\nLIBRARY DEFAULTS AND UNITS\n')
    rows = []
    for name in DEFAULTS:
        before = reference.attrs.get(name, '-')
        after = other.attrs.get(name, '-')
        rows.append([name, shown(before), shown(after), 'same' if same(before, after) else 'DIFFERS'])
    rst_table(['Attribute', old_name, new_name, 'Result'], rows)

    # used cells
    print('\nUSED CELLS\n')
    results = {}
    rows = []
    for name, count in counts.most_common():
        result = compare_cell(reference_cells[name], other_cells[name])
        results[name] = result
        delay = max(result['delay'], key=lambda pair: abs(pair[0]), default=(0.0, 0.0))
        relative = max(result['delay'], key=lambda pair: abs(pair[1]), default=(0.0, 0.0))
        rows.append([name, count, f'{len(result["arcs"])}/{result["arc_count"]}',
                     f'{delay[0] * 1000:+.2f}', f'{relative[1] * 100:+.2f}',
                     f'{result["transition"] * 1000:+.2f}', f'{result["constraint"] * 1000:+.2f}',
                     'yes' if result['index'] else 'no',
                     '{:+.1f}/{:+.1f} vs {:+.1f}/{:+.1f}'.format(*[value * 100 for value in result['range']]),
                     len(result['limits']) + len(result['missing']) or 'none'])
    rst_table(['Cell', 'Count', 'Arcs changed', 'Delay ps', 'Delay %', 'Slew ps',
               'Constraint ps', 'Index changed', 'Cap range %', 'Other changes'], rows)
    print('\nDelay ps and Delay % give the largest change found over every delay table entry of the cell.')
    print('The two need not come from the same entry. Slew ps and Constraint ps are the largest changes')
    print('of the transition and setup/hold/recovery/removal/pulse-width tables. Cap range % gives the widest')
    print(f'input pin capacitance range of the cell against its nominal value, {old_name} vs {new_name}.')

    # direction of change
    weighted = Counter()
    for name, result in results.items():
        for change, relative in result['delay']:
            weighted['slower' if change > 0 else 'faster' if change < 0 else 'equal'] += 1
            weighted['sum'] += relative * counts[name]
            weighted['weight'] += counts[name]
    print(f'\nDelay entries of used cells: {weighted["slower"]} slower, {weighted["faster"]} faster, '
          f'{weighted["equal"]} equal in {new_name}.')
    print(f'Mean relative delay change, weighted by instance count: {weighted["sum"] / weighted["weight"] * 100:+.4f} %')

    print('\nArea, footprint, pin limit and missing-item changes of used cells (Other changes above):')
    for name, result in results.items():
        for item in result['limits'] + [f'only in one file: {missing}' for missing in result['missing']]:
            print(f'  {name}: {item}')
    if not any(result['limits'] or result['missing'] for result in results.values()):
        print('  none')

    print('\nChanged arcs of used cells, with the largest change of any of their tables:')
    for name, result in results.items():
        if result['arcs']:
            print(f'  {name}:')
            for key, worst, kind, old in result['arcs']:
                print(f'    {arc_name(key)}: {kind} {worst * 1000:.2f} ps at an entry of {old * 1000:.1f} ps')

    # representative arcs
    flops = [name for name, _ in counts.most_common() if any(g.kind == 'ff' for g in reference_cells[name].groups)]
    wanted = [('sg13g2_buf_16', 'X', 'A', ''), ('sg13g2_buf_8', 'X', 'A', ''),
              ('sg13g2_buf_1', 'X', 'A', ''), ('sg13g2_nand2_1', 'Y', 'A', ''),
              ('sg13g2_slgcp_1', 'GCLK', 'CLK', ''), ('sg13g2_slgcp_1', 'GATE', 'CLK', 'setup_rising')]
    if flops:
        wanted += [(flops[0], 'Q', 'CLK', ''), (flops[0], 'D', 'CLK', 'setup_rising'),
                   (flops[0], 'D', 'CLK', 'hold_rising')]
    samples = []
    for name, pin, related, timing_type in wanted:
        if name not in counts:
            continue
        matching = [key for key in arcs(reference_cells[name])
                    if key[:2] == (pin, related) and (key[2] == timing_type or not timing_type and not key[4])]
        if not matching:
            sys.exit(f'{name}: no arc {related}->{pin} {timing_type}')
        samples.append((name, matching[0]))

    # The two most-used cells whose arcs changed are shown by their worst arc.
    changed = [name for name, _ in counts.most_common() if results[name]['arcs']]
    for name in changed[:2]:
        samples.append((name, max(results[name]['arcs'], key=lambda arc: arc[1])[0]))

    print(f'\nREPRESENTATIVE ARCS ({reference.args[0]})\n')
    rows = []
    for name, key in samples:
        before_arc = arcs(reference_cells[name])[key]
        after_arc = arcs(other_cells[name])[key]
        kinds = CONSTRAINTS if key[2].startswith(('setup', 'hold')) else DELAYS
        for kind in kinds:
            before_group = next(g for g in before_arc.groups if g.kind == kind)
            before = table(before_group)
            after = table(next(g for g in after_arc.groups if g.kind == kind))
            template = next(g for g in reference.groups if g.args == before_group.args)
            variables = [SHORT_NAMES.get(template.attrs.get(v, ''), v) for v in ('variable_1', 'variable_2')]
            middle = len(before[0]) // 2
            for position in (middle - 1, middle):
                point_1 = before[0][position]
                point_2 = before[1][min(position, len(before[1]) - 1)]
                old = lookup(before, point_1, point_2)
                new = lookup(after, point_1, point_2)
                rows.append([f'{name} {arc_name(key)}', kind,
                             f'{variables[0]} {point_1:g} ns, {variables[1]} {point_2:g} {"pF" if "load" in variables[1] else "ns"}',
                             f'{old * 1000:.2f}', f'{new * 1000:.2f}', f'{(new - old) * 1000:+.2f}',
                             f'{(new - old) / old * 100:+.3f}' if old else '-'])
    rst_table(['Arc', 'Table', 'Point', f'{old_name} ps', f'{new_name} ps', 'Change ps', 'Change %'], rows)

    # everything else
    print('\nOTHER DIFFERENCES\n')
    print(f'Cells only in {old_name}: {" ".join(sorted(set(reference_cells) - set(other_cells))) or "none"}')
    print(f'Cells only in {new_name}: {" ".join(sorted(set(other_cells) - set(reference_cells))) or "none"}')
    header = [name for name in sorted(set(reference.attrs) | set(other.attrs))
              if not same(reference.attrs.get(name), other.attrs.get(name))]
    for name in header:
        print(f'Library attribute {name}: {reference.attrs.get(name)} -> {other.attrs.get(name)}')
    reference_other = {identity(g): g for g in reference.groups if g.kind != 'cell'}
    other_other = {identity(g): g for g in other.groups if g.kind != 'cell'}
    changed = [reference_other[key].name() for key in reference_other
               if key not in other_other or list(differences(reference_other[key], other_other[key]))]
    changed += [other_other[key].name() for key in other_other if key not in reference_other]
    print(f'Library-level groups (templates, wire loads, operating conditions) changed: {", ".join(changed) or "none"}')

    unused = sorted(set(reference_cells) & set(other_cells) - set(counts))
    unused_changed = [name for name in unused
                      if list(differences(reference_cells[name], other_cells[name]))]
    print(f'Unused cells with any change: {len(unused_changed)} of {len(unused)}: {" ".join(unused_changed)}')

    kinds = Counter()
    for name in counts:
        kinds.update(differences(reference_cells[name], other_cells[name]))
    print('Changed attributes inside used cells, by group and attribute (occurrences):')
    for kind, number in sorted(kinds.items()):
        print(f'  {kind}: {number}')


if __name__ == '__main__':
    main()
