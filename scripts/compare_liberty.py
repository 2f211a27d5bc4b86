#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py : compare two Liberty revisions over used cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter, namedtuple


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- parser
TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+(?:/(?!\*)[^\s(){}:;,"\\/]*)*)
  | (?P<other>.)
''', re.S | re.X)

Token = namedtuple('Token', 'kind text line')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = []
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value, _ in self.attributes:
            if key == name:
                return value
        return default


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'other':
            raise CannotRun(f'{path}:{line}: unexpected character {value!r}')
        if kind == 'string':
            tokens.append(Token('string', value[1:-1].replace('\\\n', ''), line))
        elif kind in ('punct', 'word'):
            tokens.append(Token(kind, value, line))
        line += value.count('\n')
    return tokens


def parse(path):
    try:
        with open(path, encoding='utf-8', errors='strict') as handle:
            text = handle.read()
    except FileNotFoundError:
        raise CannotRun(f'no file {path}')
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f'cannot read {path}: {error}')

    tokens = tokenize(text, path)
    position = 0

    def fail(message, token=None):
        where = token.line if token else (tokens[-1].line if tokens else 1)
        raise CannotRun(f'{path}:{where}: {message}')

    def take(kind=None, text=None):
        nonlocal position
        if position >= len(tokens):
            fail('file ends inside a statement')
        token = tokens[position]
        if (kind and token.kind != kind) or (text and token.text != text):
            fail(f'expected {text or kind}, found {token.text!r}', token)
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def value():
        token = take()
        if token.kind not in ('string', 'word'):
            fail(f'expected a value, found {token.text!r}', token)
        return token.text

    def statements(group):
        while True:
            token = peek()
            if token is None:
                fail(f'file ends inside {group.kind} ({", ".join(group.args)}) of line {group.line}')
            if token.text == '}':
                take()
                return
            name = take('word')
            separator = take()
            if separator.text == ':':
                group.attributes.append((name.text, value(), name.line))
                take('punct', ';')
            elif separator.text == '(':
                args = arguments()
                after = take()
                if after.text == ';':
                    group.complex.append((name.text, args, name.line))
                elif after.text == '{':
                    child = Group(name.text, args, name.line)
                    statements(child)
                    group.groups.append(child)
                else:
                    fail(f'expected ; or {{ after {name.text} (...), found {after.text!r}', after)
            else:
                fail(f'expected : or ( after {name.text}, found {separator.text!r}', separator)

    def arguments():
        args = []
        if peek() is not None and peek().text == ')':
            take()
            return args
        while True:
            args.append(value())
            token = take()
            if token.text == ')':
                return args
            if token.text != ',':
                fail(f'expected , or ) in an argument list, found {token.text!r}', token)

    head = take('word', 'library')
    take('punct', '(')
    library = Group('library', arguments(), head.line)
    take('punct', '{')
    statements(library)
    if position != len(tokens):
        fail('text after the end of the library', tokens[position])
    return library


# ---------------------------------------------------------------- tables
Table = namedtuple('Table', 'variables indices values')


def numbers(text, where):
    try:
        return [float(field) for field in text.replace(',', ' ').split()]
    except ValueError:
        raise CannotRun(f'{where}: not a list of numbers: {text!r}')


def templates(library, path):
    found = {}
    for group in library.groups:
        if group.kind in ('lu_table_template', 'power_lut_template'):
            if len(group.args) != 1:
                raise CannotRun(f'{path}:{group.line}: template without one name')
            found[group.args[0]] = group
    return found


def read_table(group, template_map, path):
    where = f'{path}:{group.line}'
    name = group.args[0] if group.args else 'scalar'
    variables, indices = [], []
    if name != 'scalar':
        if name not in template_map:
            raise CannotRun(f'{where}: {group.kind} uses undefined template {name}')
        template = template_map[name]
        for number in (1, 2, 3):
            variable = template.attribute(f'variable_{number}')
            if variable is not None:
                variables.append(variable)
        for number in range(1, len(variables) + 1):
            index = [args for key, args, _ in template.complex if key == f'index_{number}']
            indices.append(numbers(index[0][0], where) if index else None)
    own = {key: args for key, args, _ in group.complex}
    for number in range(1, len(variables) + 1):
        if f'index_{number}' in own:
            indices[number - 1] = numbers(own[f'index_{number}'][0], where)
        if indices[number - 1] is None:
            raise CannotRun(f'{where}: {group.kind} has no index_{number}')
    if 'values' not in own:
        raise CannotRun(f'{where}: {group.kind} has no values')
    rows = [numbers(text, where) for text in own['values']]
    for key in own:
        if key not in ('values',) and not re.fullmatch(r'index_[123]', key):
            raise CannotRun(f'{where}: {group.kind} holds an unknown attribute {key}')
    if group.attributes or group.groups:
        raise CannotRun(f'{where}: {group.kind} holds more than indices and values')

    if len(variables) == 0:
        shape = [1, 1]
    elif len(variables) == 1:
        shape = [1, len(indices[0])]
    elif len(variables) == 2:
        shape = [len(indices[0]), len(indices[1])]
    else:
        raise CannotRun(f'{where}: three-dimensional tables are not handled')
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise CannotRun(f'{where}: {group.kind} values do not fit its {shape[0]} x {shape[1]} index')
    return Table(tuple(variables), tuple(tuple(index) for index in indices), tuple(tuple(row) for row in rows))


# ---------------------------------------------------------------- flattening
# Every attribute and table of a cell gets a path of group labels. Timing and
# power groups are labelled by their pins and condition rather than by their
# order, because the order may change between revisions.
TABLE_GROUPS = {
    'cell_rise': 'delay', 'cell_fall': 'delay',
    'rise_transition': 'transition', 'fall_transition': 'transition',
    'rise_constraint': 'constraint', 'fall_constraint': 'constraint',
    'rise_power': 'power', 'fall_power': 'power', 'power': 'power',
}
CAPACITANCE = {'capacitance', 'rise_capacitance', 'fall_capacitance'}
CAPACITANCE_RANGES = {'rise_capacitance_range', 'fall_capacitance_range'}
BOOLEAN = {
    'function', 'three_state', 'next_state', 'clocked_on', 'clocked_on_also', 'data_in', 'enable',
    'enable_also', 'clear', 'preset', 'state_function',
}
FUNCTIONS = BOOLEAN | {
    'clear_preset_var1', 'clear_preset_var2', 'internal_node', 'table', 'direction', 'timing_type',
    'timing_sense', 'related_pin', 'when', 'clock', 'nextstate_type', 'signal_type',
    'clock_gating_integrated_cell', 'clock_gate_clock_pin', 'clock_gate_enable_pin',
    'clock_gate_out_pin', 'clock_gate_test_pin', 'test_output_only',
}
AREAS = {'area'}
LIMITS = {
    'max_capacitance', 'min_capacitance', 'max_transition', 'min_transition', 'max_fanout',
    'min_fanout', 'min_pulse_width_high', 'min_pulse_width_low', 'min_period',
}
POWER_GROUPS = {'internal_power', 'leakage_power'}
POWER_ATTRIBUTES = {'cell_leakage_power'}

Entry = namedtuple('Entry', 'quantity value line')


def timing_label(group):
    related = group.attribute('related_pin', '-')
    kind = group.attribute('timing_type', 'combinational')
    when = group.attribute('when')
    label = f'timing({related}, {kind}'
    return label + (f', when "{when}")' if when is not None else ')')


def power_label(group):
    parts = [group.attribute(key) for key in ('related_pin', 'related_pg_pin', 'when')]
    parts = [part for part in parts if part is not None]
    return f'{group.kind}({", ".join(parts)})'


def group_label(group):
    if group.kind == 'timing':
        return timing_label(group)
    if group.kind in POWER_GROUPS:
        return power_label(group)
    return f'{group.kind}({", ".join(group.args)})'


def classify(name, inside_power):
    if inside_power or name in POWER_ATTRIBUTES:
        return 'power'
    if name in CAPACITANCE:
        return 'capacitance'
    if name in FUNCTIONS:
        return 'function'
    if name in AREAS:
        return 'area'
    if name in LIMITS:
        return 'limit'
    return 'other'


def flatten(group, prefix, template_map, path, entries, inside_power=False):
    entries[prefix] = Entry('group', None, group.line)
    inside_power = inside_power or group.kind in POWER_GROUPS

    for name, value, line in group.attributes:
        key = prefix + (name,)
        if key in entries:
            raise CannotRun(f'{path}:{line}: {name} given twice in {" / ".join(prefix)}')
        entries[key] = Entry(classify(name, inside_power), value, line)

    seen = Counter()
    for name, args, line in group.complex:
        seen[name] += 1
        key = prefix + (name if seen[name] == 1 else f'{name}#{seen[name]}',)
        if name in CAPACITANCE_RANGES and not inside_power:
            if len(args) != 2:
                raise CannotRun(f'{path}:{line}: {name} needs two values')
            bounds = numbers(', '.join(args), f'{path}:{line}')
            entries[key[:-1] + (name + '.min',)] = Entry('capacitance range', str(bounds[0]), line)
            entries[key[:-1] + (name + '.max',)] = Entry('capacitance range', str(bounds[1]), line)
        else:
            entries[key] = Entry(classify(name, inside_power), ', '.join(args), line)

    labels = Counter()
    for child in group.groups:
        if child.kind in TABLE_GROUPS:
            quantity = 'power' if inside_power else TABLE_GROUPS[child.kind]
            key = prefix + (child.kind,)
            if key in entries:
                raise CannotRun(f'{path}:{child.line}: {child.kind} given twice in {" / ".join(prefix)}')
            entries[key] = Entry(quantity, read_table(child, template_map, path), child.line)
            continue
        label = group_label(child)
        labels[label] += 1
        if labels[label] > 1:
            label = f'{label}#{labels[label]}'
        flatten(child, prefix + (label,), template_map, path, entries, inside_power)


Library = namedtuple('Library', 'path header cells templates entries')


def load(path):
    library = parse(path)
    header = {name: value for name, value, _ in library.attributes}
    header.update({name: ', '.join(args) for name, args, _ in library.complex})
    template_map = templates(library, path)
    cells = {}
    for group in library.groups:
        if group.kind == 'cell':
            if len(group.args) != 1:
                raise CannotRun(f'{path}:{group.line}: cell without one name')
            if group.args[0] in cells:
                raise CannotRun(f'{path}:{group.line}: cell {group.args[0]} given twice')
            cells[group.args[0]] = group

    # Every cell is read, listed or not, so that no table goes unparsed.
    entries = {}
    for name, group in cells.items():
        entries[name] = {}
        flatten(group, (), template_map, path, entries[name])
    return Library(path, header, cells, template_map, entries)


def revision(library):
    match = re.search(r'Revision:\s*([^\s$]+)', library.header.get('revision', ''))
    return match.group(1) if match else 'unknown'


# ---------------------------------------------------------------- functions
# Liberty's operators, from the loosest: | +, then & * or a space, then ^,
# then ! before and ' after an operand.
BOOLEAN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def boolean_tree(text, where):
    tokens = []
    for match in BOOLEAN_TOKEN.finditer(text.strip()):
        name, constant, operator = match.groups()
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('constant', constant == '1'))
        elif operator and not operator.isspace():
            tokens.append(('operator', operator))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', None)

    def advance():
        nonlocal position
        position += 1

    def disjunction():
        node = conjunction()
        while peek() in (('operator', '|'), ('operator', '+')):
            advance()
            node = ('or', node, conjunction())
        return node

    def starts_operand(token):
        return token[0] in ('name', 'constant') or token in (('operator', '('), ('operator', '!'))

    def conjunction():
        node = exclusive()
        while peek() in (('operator', '&'), ('operator', '*')) or starts_operand(peek()):
            if peek()[0] == 'operator' and peek()[1] in '&*':
                advance()
            node = ('and', node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == ('operator', '^'):
            advance()
            node = ('xor', node, negation())
        return node

    def negation():
        if peek() == ('operator', '!'):
            advance()
            return ('not', negation())
        node = operand()
        while peek() == ('operator', "'"):
            advance()
            node = ('not', node)
        return node

    def operand():
        kind, value = peek()
        advance()
        if kind == 'name':
            return ('name', value)
        if kind == 'constant':
            return ('constant', value)
        if (kind, value) == ('operator', '('):
            node = disjunction()
            if peek() != ('operator', ')'):
                raise CannotRun(f'{where}: unbalanced parentheses in {text!r}')
            advance()
            return node
        raise CannotRun(f'{where}: cannot read the expression {text!r}')

    tree = disjunction()
    if position != len(tokens):
        raise CannotRun(f'{where}: cannot read the expression {text!r}')
    return tree


def names_of(tree):
    if tree[0] == 'name':
        return {tree[1]}
    if tree[0] == 'constant':
        return set()
    return set().union(*(names_of(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'name':
        return values[tree[1]]
    if kind == 'constant':
        return tree[1]
    if kind == 'not':
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {'and': left and right, 'or': left or right, 'xor': left != right}[kind]


def same_logic(old_text, new_text, where):
    old, new = boolean_tree(old_text, where), boolean_tree(new_text, where)
    names = sorted(names_of(old) | names_of(new))
    if len(names) > 12:
        raise CannotRun(f'{where}: too many inputs to compare {old_text!r} by truth table')
    for number in range(1 << len(names)):
        values = {name: bool(number >> bit & 1) for bit, name in enumerate(names)}
        if evaluate(old, values) != evaluate(new, values):
            return False
    return True


# ---------------------------------------------------------------- comparison
UNITS = {'delay': 'time_unit', 'transition': 'time_unit', 'constraint': 'time_unit',
         'capacitance': 'capacitive_load_unit', 'capacitance range': 'capacitive_load_unit'}
NUMERIC = ('delay', 'transition', 'capacitance', 'capacitance range', 'constraint')
EXACT = ('function', 'area', 'limit')

# An item missing on one side fails unless it is a power group or table or
# an attribute that timing does not read.
QUIET_MISSING = ('power', 'other')

Difference = namedtuple('Difference', 'absolute relative old new cell path point')


def describe(cell, path):
    return ' / '.join((cell,) + path)


def point_text(table, row, column):
    if not table.variables:
        return ''
    if len(table.variables) == 1:
        return f' at {table.variables[0]} {table.indices[0][column]:g}'
    return (f' at {table.variables[0]} {table.indices[0][row]:g},'
            f' {table.variables[1]} {table.indices[1][column]:g}')


def relative(old, new, floor):
    if abs(old) < floor:
        return None
    return abs(new - old) / abs(old)


class Comparison:
    def __init__(self, old, new, floor):
        self.old = old
        self.new = new
        self.floor = floor
        self.largest_absolute = {}
        self.largest_relative = {}
        self.worst_per_item = {quantity: [] for quantity in NUMERIC}
        self.counts = Counter()
        self.below_floor = Counter()
        self.missing = []
        self.changed = []
        self.other = []
        self.index_changed = []

    def note(self, quantity, difference):
        self.counts[quantity] += 1
        if difference.relative is None:
            self.below_floor[quantity] += 1
        best = self.largest_absolute.get(quantity)
        if best is None or difference.absolute > best.absolute:
            self.largest_absolute[quantity] = difference
        if difference.relative is not None:
            best = self.largest_relative.get(quantity)
            if best is None or difference.relative > best.relative:
                self.largest_relative[quantity] = difference

    def compare_table(self, quantity, cell, path, old, new):
        if old.variables != new.variables or old.indices != new.indices:
            self.index_changed.append((quantity, describe(cell, path)))
            return
        worst = None
        for row in range(len(old.values)):
            for column in range(len(old.values[row])):
                before, after = old.values[row][column], new.values[row][column]
                difference = Difference(abs(after - before), relative(before, after, self.floor),
                                        before, after, cell, path, point_text(old, row, column))
                self.note(quantity, difference)
                if worst is None or (difference.relative or 0) > (worst.relative or 0):
                    worst = difference
        self.worst_per_item[quantity].append(worst)

    def compare_number(self, quantity, cell, path, old_text, new_text, line):
        try:
            before, after = float(old_text), float(new_text)
        except ValueError:
            raise CannotRun(f'{self.old.path}:{line}: {path[-1]} is not a number')
        difference = Difference(abs(after - before), relative(before, after, self.floor),
                                before, after, cell, path, '')
        self.note(quantity, difference)
        self.worst_per_item[quantity].append(difference)

    def compare_cell(self, cell):
        old_entries, new_entries = self.old.entries[cell], self.new.entries[cell]

        for side, here, there in (('old', old_entries, new_entries), ('new', new_entries, old_entries)):
            for path, entry in here.items():
                if path in there:
                    continue
                if any(path[:length] in here and path[:length] not in there
                       and here[path[:length]].quantity == 'group' for length in range(1, len(path))):
                    continue
                self.missing.append((side, entry.quantity, describe(cell, path)))

        for path, old in old_entries.items():
            new = new_entries.get(path)
            if new is None or old.quantity == 'group':
                continue
            if old.quantity == 'power':
                self.counts['power'] += 1
            elif old.quantity in NUMERIC and isinstance(old.value, Table):
                self.compare_table(old.quantity, cell, path, old.value, new.value)
            elif old.quantity in ('capacitance', 'capacitance range'):
                self.compare_number(old.quantity, cell, path, old.value, new.value, old.line)
            elif old.quantity in EXACT:
                if ' '.join(old.value.split()) == ' '.join(new.value.split()):
                    continue
                if path[-1] in BOOLEAN and same_logic(old.value, new.value, describe(cell, path)):
                    self.other.append((f'{path[-1]} (notation)', describe(cell, path), old.value, new.value))
                else:
                    self.changed.append((old.quantity, describe(cell, path), old.value, new.value))
            elif old.value != new.value:
                self.other.append((path[-1], describe(cell, path), old.value, new.value))


# ---------------------------------------------------------------- report
RULE = '-' * 76


def section(title):
    print(f'{RULE[:64 - len(title)]} {title}')


def difference_text(difference, unit):
    relative_text = 'n/a' if difference.relative is None else f'{100 * difference.relative:.2f}%'
    return (f'{difference.absolute:.6g} {unit} ({relative_text}), {difference.old:g} -> {difference.new:g}'
            f'{difference.point}\n      {describe(difference.cell, difference.path)}')


def report(comparison, cells, bounds, list_other):
    old, new = comparison.old, comparison.new
    section('libraries')
    print(f'old     revision {revision(old):8s} {old.path}')
    print(f'new     revision {revision(new):8s} {new.path}')
    print(f'cells   {len(cells)} compared')
    tables = ', '.join(f'{comparison.counts[quantity]} {quantity}' for quantity in NUMERIC)
    print(f'values  {tables}')
    print(f'power   {comparison.counts["power"]} power attributes and tables not compared')

    section('largest differences')
    for quantity in NUMERIC:
        unit = old.header.get(UNITS[quantity], '').strip('"').lstrip('1') or '?'
        if quantity.startswith('capacitance'):
            unit = old.header[UNITS[quantity]].split(',')[-1].strip()
        if quantity not in comparison.largest_absolute:
            print(f'{quantity:17s} none compared')
            continue
        if comparison.largest_absolute[quantity].absolute == 0:
            print(f'{quantity:17s} identical')
            continue
        print(f'{quantity:17s} abs {difference_text(comparison.largest_absolute[quantity], unit)}')
        if quantity in comparison.largest_relative:
            print(f'{"":17s} rel {difference_text(comparison.largest_relative[quantity], unit)}')
        if comparison.below_floor[quantity]:
            print(f'{"":17s} {comparison.below_floor[quantity]} values below {comparison.floor:g} have no relative difference')

    section('missing')
    for side, quantity, where in comparison.missing:
        print(f'only in {side}  {quantity:12s} {where}')
    for quantity, where in comparison.index_changed:
        print(f'INDEX   changed {quantity:12s} {where}')
    if not comparison.missing and not comparison.index_changed:
        print('none')

    section('changed function, area, limit')
    for quantity, where, before, after in comparison.changed:
        print(f'CHANGED {quantity:8s} {where}: {before!r} -> {after!r}')
    if not comparison.changed:
        print('none')

    section('other attributes')
    names = Counter(name for name, _, _, _ in comparison.other)
    for name, count in sorted(names.items()):
        example = next(item for item in comparison.other if item[0] == name)
        print(f'{name:24s} {count:5d} changed, e.g. {example[1]}: {example[2]!r} -> {example[3]!r}')
    if list_other:
        for name, where, before, after in comparison.other:
            print(f'OTHER   {where}: {before!r} -> {after!r}')
    if not names:
        print('none')

    section('result')
    failures = 0
    for quantity, bound in bounds.items():
        if bound is None:
            continue
        for difference in comparison.worst_per_item[quantity]:
            if difference.relative is not None and 100 * difference.relative > bound:
                failures += 1
                print(f'FAIL  {quantity} {100 * difference.relative:.2f}% > {bound:g}% '
                      f'{describe(difference.cell, difference.path)}{difference.point}')
    for side, quantity, where in comparison.missing:
        if quantity not in QUIET_MISSING:
            failures += 1
            print(f'FAIL  only in {side} {where}')
    for quantity, where in comparison.index_changed:
        failures += 1
        print(f'FAIL  index changed {where}')
    for quantity, where, before, after in comparison.changed:
        failures += 1
        print(f'FAIL  {quantity} changed {where}')
    limits = ', '.join(f'{quantity} {bound:g}%' for quantity, bound in bounds.items() if bound is not None)
    verdict = 'PASS' if failures == 0 else f'FAIL  {failures} {"item" if failures == 1 else "items"},'
    print(f'{verdict}  {revision(old)} -> {revision(new)}, {len(cells)} cells, bounds: {limits or "none"}')
    return failures


# ---------------------------------------------------------------- main
def read_cells(path):
    try:
        with open(path) as handle:
            names = [line.split('#')[0].strip() for line in handle]
    except FileNotFoundError:
        raise CannotRun(f'no file {path}')
    names = [name for name in names if name]
    if not names:
        raise CannotRun(f'{path} lists no cells')
    for name in names:
        if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name):
            raise CannotRun(f'{path}: {name!r} is not a cell name')
    return sorted(set(names))


def check_pair(old, new):
    for name in ('time_unit', 'capacitive_load_unit', 'nom_voltage', 'nom_temperature', 'delay_model'):
        if name not in old.header or name not in new.header:
            raise CannotRun(f'{name} missing from the header of {old.path if name not in old.header else new.path}')
        if ''.join(old.header[name].split()) != ''.join(new.header[name].split()):
            raise CannotRun(f'{name} differs: {old.header[name]} in {old.path}, {new.header[name]} in {new.path}')


def main():
    parser = argparse.ArgumentParser(description='Compare the cells of two Liberty files.')
    parser.add_argument('old', help='Liberty file of the earlier revision')
    parser.add_argument('new', help='Liberty file of the later revision')
    parser.add_argument('cells', help='file of cell names, one a line')
    parser.add_argument('--max-delay-pct', type=float)
    parser.add_argument('--max-transition-pct', type=float)
    parser.add_argument('--max-cap-pct', type=float)
    parser.add_argument('--max-cap-range-pct', type=float)
    parser.add_argument('--max-constraint-pct', type=float)
    parser.add_argument('--relative-floor', type=float, default=1e-4,
                        help='smallest old value, in library units, that gets a relative difference')
    parser.add_argument('--list-other', action='store_true', help='list every other changed attribute')
    options = parser.parse_args()

    try:
        cells = read_cells(options.cells)
        old = load(options.old)
        new = load(options.new)
        check_pair(old, new)
        absent = [f'{name} (absent from {library.path})' for name in cells
                  for library in ((old, new) if old.path != new.path else (old,)) if name not in library.cells]
        if absent:
            raise CannotRun('cells of the list not in both libraries: ' + ', '.join(absent))
        comparison = Comparison(old, new, options.relative_floor)
        for cell in cells:
            comparison.compare_cell(cell)
    except CannotRun as error:
        print(f'compare_liberty: cannot run: {error}', file=sys.stderr)
        return 2

    bounds = {'delay': options.max_delay_pct, 'transition': options.max_transition_pct,
              'capacitance': options.max_cap_pct, 'capacitance range': options.max_cap_range_pct,
              'constraint': options.max_constraint_pct}
    failures = report(comparison, cells, bounds, options.list_other)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
