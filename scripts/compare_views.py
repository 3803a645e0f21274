#!/usr/bin/env python3

import argparse
import bisect
import csv
import re
import sys


class ParseError(Exception):
    pass


# liberty reading

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]$/*&|^~<>=@#%?]+)
''', re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f'{path}:{line}: cannot read {text[position:position + 40]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


class LibertyParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ('end', '', self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index + offset]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == 'end' or (kind and token[0] != kind) or (value and token[1] != value):
            raise ParseError(f'{self.path}:{token[2]}: expected {value or kind}, found {token[1]!r}')
        self.index += 1
        return token

    def arguments(self):
        self.take('punct', '(')
        values = []
        while self.peek()[1] != ')':
            kind, value, line = self.peek()
            if kind not in ('word', 'string'):
                raise ParseError(f'{self.path}:{line}: unexpected {value!r} in a list')
            self.index += 1
            values.append(unquote(value))
            if self.peek()[1] == ',':
                self.index += 1
            elif self.peek()[1] != ')':
                raise ParseError(f'{self.path}:{self.peek()[2]}: unexpected {self.peek()[1]!r} in a list')
        self.take('punct', ')')
        return values

    def statements(self, group):
        while self.peek()[1] != '}':
            kind, name, line = self.take('word')
            if self.peek()[1] == ':':
                self.index += 1
                kind, value, _ = self.peek()
                if kind not in ('word', 'string'):
                    raise ParseError(f'{self.path}:{line}: attribute {name} has no value')
                self.index += 1
                self.take('punct', ';')
                if name in group.attributes:
                    raise ParseError(f'{self.path}:{line}: attribute {name} given twice')
                group.attributes[name] = unquote(value)
            elif self.peek()[1] == '(':
                values = self.arguments()
                if self.peek()[1] == '{':
                    self.index += 1
                    child = Group(name, values, line)
                    self.statements(child)
                    self.take('punct', '}')
                    group.groups.append(child)
                else:
                    self.take('punct', ';')
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f'{self.path}:{line}: cannot read the statement {name}')

    def library(self):
        kind, name, line = self.take('word')
        if name != 'library':
            raise ParseError(f'{self.path}:{line}: the file does not begin with a library')
        library = Group(name, self.arguments(), line)
        self.take('punct', '{')
        self.statements(library)
        self.take('punct', '}')
        if self.index != len(self.tokens):
            raise ParseError(f'{self.path}:{self.peek()[2]}: text after the library')
        return library


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    return LibertyParser(tokenize(text, path), path).library()


def numbers(values, where):
    result = []
    for value in values:
        for part in value.split(','):
            try:
                result.append(float(part))
            except ValueError:
                raise ParseError(f'{where}: {part!r} is not a number')
    return result


class Table:
    """A lookup table with its variables, read with linear inter- and extrapolation."""

    def __init__(self, group, templates, where):
        self.where = where
        template = group.name()
        if template == 'scalar':
            self.variables = []
        elif template in templates:
            self.variables = templates[template]['variables']
        else:
            raise ParseError(f'{where}: no template {template}')
        self.indices = []
        for number, variable in enumerate(self.variables, 1):
            key = f'index_{number}'
            if key in group.complex:
                self.indices.append(numbers(group.complex[key][0], where))
            elif key in templates[template]['indices']:
                self.indices.append(templates[template]['indices'][key])
            else:
                raise ParseError(f'{where}: no {key} for {variable}')
        if len(group.complex.get('values', [])) != 1:
            raise ParseError(f'{where}: a table needs exactly one values list')
        rows = [numbers([row], where) for row in group.complex['values'][0]]
        if not self.variables:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise ParseError(f'{where}: a scalar table has more than one value')
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            if len(rows) != 1 or len(rows[0]) != len(self.indices[0]):
                raise ParseError(f'{where}: values do not fit index_1')
            self.values = rows[0]
        elif len(self.variables) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ParseError(f'{where}: values do not fit index_1 and index_2')
            self.values = rows
        else:
            raise ParseError(f'{where}: tables of {len(self.variables)} variables are not read')

    @staticmethod
    def segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        place = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        share = (value - index[place]) / (index[place + 1] - index[place])
        return place, place + 1, share

    def lookup(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ParseError(f'{self.where}: no flat value of {", ".join(missing)}')
        if not self.variables:
            return self.values
        if len(self.variables) == 1:
            low, high, share = self.segment(self.indices[0], point[self.variables[0]])
            return self.values[low] + share * (self.values[high] - self.values[low])
        row_low, row_high, row_share = self.segment(self.indices[0], point[self.variables[0]])
        column_low, column_high, column_share = self.segment(self.indices[1], point[self.variables[1]])

        def along(row):
            values = self.values[row]
            return values[column_low] + column_share * (values[column_high] - values[column_low])
        low = along(row_low)
        return low + row_share * (along(row_high) - low)


TABLE_GROUPS = {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint',
                'fall_constraint'}
TIMING_TYPES = {'setup_rising', 'hold_rising', 'rising_edge', 'min_clock_tree_path', 'max_clock_tree_path',
                'min_pulse_width', 'minimum_period'}
# arcs that flat timing does not give here, listed in every run
NOT_COMPARED = {'min_pulse_width'}


def view_arcs(path):
    """{(port, clock, arc, edge): (table, where)} and the ports of the view's cell."""
    library = read_liberty(path)
    if library.attributes.get('time_unit') != '1ns':
        raise ParseError(f'{path}: the time unit is not 1 ns')
    if library.complex.get('capacitive_load_unit') != [['1', 'pF']]:
        raise ParseError(f'{path}: the capacitance unit is not 1 pF')
    templates = {}
    for group in library.children('lu_table_template'):
        variables = [group.attributes[f'variable_{n}'] for n in (1, 2, 3) if f'variable_{n}' in group.attributes]
        indices = {key: numbers(values[0], f'{path}:{group.line}')
                   for key, values in group.complex.items() if key.startswith('index_')}
        templates[group.name()] = {'variables': variables, 'indices': indices}
    cells = library.children('cell')
    if len(cells) != 1:
        raise ParseError(f'{path}: {len(cells)} cells, not one')
    types = {group.name(): group.attributes for group in library.children('type')}
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            # every bit of the bus, and nothing timed at the bus itself
            bus_type = types.get(group.attributes.get('bus_type'))
            if bus_type is None:
                raise ParseError(f'{path}:{group.line}: bus {group.name()} has no type')
            first, last = int(bus_type['bit_from']), int(bus_type['bit_to'])
            bits = {f'{group.name()}[{bit}]' for bit in range(min(first, last), max(first, last) + 1)}
            members = [child for child in group.groups if child.kind == 'pin']
            if len(members) != len(group.groups) or {child.name() for child in members} != bits:
                raise ParseError(f'{path}:{group.line}: bus {group.name()} does not hold exactly its bits')
            pins.extend(members)
        elif group.kind != 'pg_pin':
            raise ParseError(f'{path}:{group.line}: group {group.kind} of the cell is not known to the comparison')
    arcs = {}
    ports = {}
    skipped = []
    for pin in pins:
        port = pin.name()
        if port in ports:
            raise ParseError(f'{path}:{pin.line}: pin {port} given twice')
        ports[port] = pin.attributes.get('direction')
        if any(group.kind != 'timing' for group in pin.groups):
            raise ParseError(f'{path}:{pin.line}: pin {port} holds groups other than timing')
        for timing in pin.children('timing'):
            where = f'{path}:{timing.line}'
            kind = timing.attributes.get('timing_type')
            if kind not in TIMING_TYPES:
                raise ParseError(f'{where}: arc type {kind} is not known to the comparison')
            clock = timing.attributes.get('related_pin', port)
            if kind == 'rising_edge':
                # early delays stand in the groups with an sdf_cond, as the view's header says
                kind = 'rising_edge_early' if 'sdf_cond' in timing.attributes else 'rising_edge_late'
            for table in timing.groups:
                if table.kind not in TABLE_GROUPS:
                    raise ParseError(f'{path}:{table.line}: table {table.kind} is not known to the comparison')
                edge = 'rise' if table.kind.startswith(('rise', 'cell_rise')) else 'fall'
                arc = kind
                if table.kind.endswith('_transition'):
                    arc = f'{kind}_transition'
                key = (port, clock, arc, edge)
                if key in arcs:
                    raise ParseError(f'{path}:{table.line}: a second {arc} {edge} table of {port}')
                if kind in NOT_COMPARED:
                    skipped.append(key)
                    continue
                arcs[key] = (Table(table, templates, f'{path}:{table.line}'), f'{path}:{table.line}')
    return arcs, ports, skipped


def flat_records(paths):
    """Arcs, empty arcs, clock periods and least periods from the flat sessions' records."""
    arcs = {}
    empty = set()
    clocks = {}
    periods = {}
    for path in paths:
        read_records(path, arcs, empty, clocks, periods)
    return arcs, empty, clocks, periods


def read_records(path, arcs, empty, clocks, periods):
    ports = None
    through = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            where = f'{path}:{number}'
            if ended:
                raise ParseError(f'{where}: a line after the end')
            try:
                if words[0] == 'arc' and len(words) == 10:
                    key = tuple(words[1:6])
                    if key in arcs:
                        raise ParseError(f'{where}: a second record of {" ".join(key)}')
                    arcs[key] = (float(words[6]), float(words[7]), None if words[8] == '-' else float(words[8]),
                                 words[9])
                elif words[0] == 'arc' and len(words) == 6 and words[4] == 'falling_edge':
                    arcs[tuple(words[1:6])] = None
                elif words[0] == 'none' and len(words) == 6:
                    empty.add(tuple(words[1:6]))
                elif words[0] == 'clock' and len(words) == 4:
                    clocks[words[1]] = (float(words[2]), words[3] == '1')
                elif words[0] == 'period' and len(words) == 4:
                    periods[(words[1], words[2])] = float(words[3])
                elif words[0] == 'ports' and len(words) == 4:
                    ports = tuple(int(word) for word in words[1:])
                elif words[0] == 'through' and len(words) == 2:
                    through = int(words[1])
                elif words[0] == 'slew' and len(words) == 5 and words[2] in ('rise', 'fall') \
                        and words[3] in ('min', 'max'):
                    float(words[4])
                elif words[0] == 'sinks' and len(words) == 6:
                    int(words[4]), int(words[5])
                elif words == ['end']:
                    ended = True
                else:
                    raise ParseError(f'{where}: cannot read {line.strip()!r}')
            except (ValueError, IndexError):
                raise ParseError(f'{where}: cannot read {line.strip()!r}')
    if not ended:
        raise ParseError(f'{path}: the records end early')
    if ports is None or through is None or not clocks:
        raise ParseError(f'{path}: the records lack their ports, clocks or through line')
    if through:
        raise ParseError(f'{path}: {through} paths from an input straight to an output, which the view cannot carry')


def point_of(arc, clock_slew, other):
    if arc in ('setup_rising', 'hold_rising'):
        return {'related_pin_transition': clock_slew, 'constrained_pin_transition': other}
    if arc.startswith('rising_edge'):
        return {'input_net_transition': clock_slew, 'total_output_net_capacitance': other}
    return {'input_net_transition': clock_slew}


def compare(label, view_path, flat_paths, limits, rows, problems):
    """Compare one view with its flat records; return the counts and the largest differences."""
    tolerance_ps, tolerance_share, period_step = limits
    arcs, view_ports, skipped = view_arcs(view_path)
    flat, empty, clocks, periods = flat_records(flat_paths)
    conditions = sorted({key[0] for key in flat} | {key[0] for key in empty})
    counts = dict.fromkeys(conditions, 0)
    worst = {}
    # the largest difference of each kind of arc in each condition, and how many were compared
    by_arc = {}

    def fail(text):
        problems.append(f'{label}: {text}')

    if 'constraints' not in conditions:
        fail('no flat records at the constraints\' own conditions')
    for clock, (period, propagated) in sorted(clocks.items()):
        if not propagated:
            fail(f'clock {clock} is ideal in the flat session, so its tree is not timed')
    flat_ports = {key[1] for key in flat} | {key[1] for key in empty}
    for port in sorted(flat_ports - set(view_ports)):
        fail(f'port {port} is in the netlist but not in the view')
    for port in sorted(set(view_ports) - flat_ports):
        fail(f'port {port} is in the view but the flat session timed nothing of it')
    timed = {key[1] for key in flat} | {key[0] for key in arcs} | {key[0] for key in skipped}
    quiet = sorted(set(view_ports) - timed)

    def add(condition, port, clock, arc, edge, point, view, value, limit, note, where):
        difference = view - value
        result = 'pass' if abs(difference) <= limit else 'FAIL'
        first, second = list(point.values()) + [''] * (2 - len(point))
        rows.append([label, condition, port, clock, arc, edge, first, second, f'{view:.5f}', f'{value:.5f}',
                     f'{difference * 1000:.2f}', f'{limit * 1000:.2f}', result, note])
        counts[condition] += 1
        if result == 'FAIL':
            fail(f'{condition} {port} {arc} {edge} to {clock}: view {view:.5f} ns, flat {value:.5f} ns, '
                 f'{difference * 1000:+.2f} ps ({where})')
        share = abs(difference) / abs(value) if value else float('inf')
        kind = by_arc.setdefault((condition, arc), [0, None])
        kind[0] += 1
        if kind[1] is None or abs(difference) > abs(kind[1][0]):
            kind[1] = (difference, share, port, edge)
        if arc != 'minimum_period':
            if condition not in worst or abs(difference) > abs(worst[condition][0]):
                worst[condition] = (difference, share, port, arc, edge)

    for condition in conditions:
        seen = set()
        for (port, clock, arc, edge), (table, where) in sorted(arcs.items(), key=lambda item: item[0]):
            key = (condition, port, clock, arc, edge)
            seen.add(key)
            if arc == 'minimum_period':
                # a scalar, so it is read at the constraints' own slews only, against a report in steps
                if condition != 'constraints':
                    continue
                if (condition, clock) not in periods:
                    fail(f'{condition} {port} {arc} {edge} to {clock}: no least period in the flat report')
                    continue
                add(condition, port, clock, arc, edge, {}, table.lookup({}), periods[(condition, clock)],
                    tolerance_ps / 1000.0 + period_step / 2.0, f'least period reported in {period_step} ns steps',
                    where)
                continue
            if key not in flat:
                if key in empty:
                    fail(f'{condition} {port} {arc} {edge} to {clock}: in the view, no flat path')
                else:
                    fail(f'{condition} {port} {arc} {edge} to {clock}: in the view, not in the flat records')
                continue
            value, clock_slew, other, note = flat[key]
            point = point_of(arc, clock_slew, other)
            try:
                view = table.lookup(point)
            except ParseError as error:
                fail(str(error))
                continue
            add(condition, port, clock, arc, edge, point, view, value,
                max(tolerance_ps / 1000.0, tolerance_share * abs(value)), note, where)
        for key in sorted(flat):
            if key[0] == condition and key not in seen:
                fail(f'{condition} {key[1]} {key[3]} {key[4]} to {key[2]}: a flat path, no arc in the view')
    for port, clock, arc, edge in skipped:
        rows.append([label, '', port, clock, arc, edge, '', '', '', '', '', '', 'not compared',
                     'no flat figure is taken for this arc'])
    return len(arcs) + len(skipped), counts, worst, len(skipped), quiet, by_arc


def main():
    parser = argparse.ArgumentParser(description='Compare timing views with flat timing.')
    parser.add_argument('--csv', required=True)
    parser.add_argument('--tolerance-ps', type=float, default=3.0)
    parser.add_argument('--tolerance-share', type=float, default=0.005)
    parser.add_argument('--period-step', type=float, default=0.01,
                        help='step, in ns, in which the flat session reports the least period')
    parser.add_argument('--view', action='append', nargs='+', required=True, metavar='WORD',
                        help='a label, the view and the flat records of one revision and corner')
    arguments = parser.parse_args()
    if any(len(words) < 3 for words in arguments.view):
        parser.error('each --view needs a label, the view and at least one file of flat records')
    limits = (arguments.tolerance_ps, arguments.tolerance_share, arguments.period_step)
    rows = []
    problems = []
    summary = []
    for label, view_path, *flat_paths in arguments.view:
        try:
            summary.append((label, *compare(label, view_path, flat_paths, limits, rows, problems)))
        except (ParseError, OSError) as error:
            problems.append(f'{label}: {error}')
    with open(arguments.csv, 'w', newline='') as stream:
        writer = csv.writer(stream)
        writer.writerow(['# generated by scripts/compare_views.py from the hand-off timing views and flat timing'])
        writer.writerow(['view', 'condition', 'port', 'clock', 'arc', 'edge', 'clock_slew_ns',
                         'data_slew_ns_or_load_pf', 'view_ns', 'flat_ns', 'difference_ps', 'limit_ps', 'result',
                         'path'])
        writer.writerows(rows)
    for label, tables, counts, worst, skipped, quiet, by_arc in summary:
        print(f'{label}: {tables} tables, {skipped} of them not compared; ports without arcs on either side: '
              f'{" ".join(quiet) or "none"}')
        for condition, count in counts.items():
            text = f'{label} {condition}: {count} arcs compared'
            if condition in worst:
                difference, share, port, arc, edge = worst[condition]
                text += (f', largest difference {difference * 1000:+.2f} ps ({share * 100:.2f}% of flat) '
                         f'at {port} {arc} {edge}')
            print(text)
        for (condition, arc), (count, (difference, share, port, edge)) in sorted(by_arc.items()):
            print(f'  {label} {condition} {arc}: {count} arcs, largest difference {difference * 1000:+.2f} ps '
                  f'({share * 100:.2f}% of flat) at {port} {edge}')
    for problem in problems:
        print(f'FAIL {problem}')
    if problems or not summary:
        print(f'VIEWS COMPARE FAIL: {len(problems)} problems')
        return 1
    print('VIEWS COMPARE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
