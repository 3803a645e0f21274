"""Readers of the netlists, layouts and cell libraries that the power scripts share."""

import re
import sys

PROGRAM = 'power'


def fail(msg):
    print(f'{PROGRAM}: FAIL {msg}', file=sys.stderr)
    sys.exit(1)


TOKEN = re.compile(r'\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\'[bhd][0-9a-fA-FxXzZ_]+|\d+)|(\S))')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    pos = 0
    end = len(text)
    while pos < end:
        m = TOKEN.match(text, pos)
        if not m:
            if text[pos:].strip():
                fail(f'netlist: cannot read from {text[pos:pos + 60]!r}')
            return
        pos = m.end()
        if m.group(1):
            yield ('id', m.group(1)[1:])
        elif m.group(2):
            yield ('id', m.group(2))
        elif m.group(3):
            yield ('num', m.group(3))
        else:
            yield ('op', m.group(4))


def read_verilog(path):
    """Single flat module: its net bits, instances and their pin connections."""
    toks = list(tokens(open(path).read()))
    pos = 0

    def peek():
        return toks[pos] if pos < len(toks) else ('eof', '')

    def take(kind=None, value=None):
        nonlocal pos
        t = peek()
        if (kind and t[0] != kind) or (value and t[1] != value):
            fail(f'netlist {path}: expected {value or kind}, found {t[1]!r} at token {pos}')
        pos += 1
        return t[1]

    widths = {}
    order = []
    ports = {}
    instances = []
    take('id', 'module')
    take('id')
    if peek()[1] == '(':
        while take() != ')':
            pass
    take('op', ';')
    while peek()[1] != 'endmodule':
        word = take('id')
        if word in ('input', 'output', 'inout', 'wire'):
            rng = None
            if peek()[1] == '[':
                take()
                msb = int(take('num'))
                take('op', ':')
                lsb = int(take('num'))
                take('op', ']')
                rng = (msb, lsb)
            while True:
                name = take('id')
                if name not in widths:
                    order.append(name)
                widths[name] = rng
                if word != 'wire':
                    ports[name] = word
                if take('op') == ';':
                    break
            continue
        if word == 'assign':
            fail(f'netlist {path}: assign statements are not read')
        cell, name = word, take('id')
        take('op', '(')
        pins = {}
        buses = {}
        while peek()[1] != ')':
            take('op', '.')
            pin = take('id')
            take('op', '(')
            bits = []
            depth = 0
            while True:
                t = take()
                if t == '{':
                    depth += 1
                elif t == '}':
                    depth -= 1
                elif t == ',':
                    continue
                elif t == ')' and depth == 0:
                    break
                else:
                    net = t
                    if peek()[1] == '[':
                        take()
                        index = int(take('num'))
                        take('op', ']')
                        bits.append((net, index))
                    elif widths.get(net):
                        msb, lsb = widths[net]
                        step = -1 if msb >= lsb else 1
                        bits.extend((net, i) for i in range(msb, lsb + step, step))
                    else:
                        bits.append((net, None))
            if bits:
                pins[pin] = bits
                if len(bits) > 1:
                    buses[pin] = list(range(len(bits) - 1, -1, -1))
            if peek()[1] == ',':
                take()
        take('op', ')')
        take('op', ';')
        instances.append({'type': cell, 'name': name, 'pins': pins, 'buses': buses})
    bits = []
    for name in order:
        rng = widths[name]
        if rng is None:
            bits.append((name, None))
        else:
            bits.extend((name, i) for i in range(min(rng), max(rng) + 1))
    return {'bits': bits, 'bit_set': set(bits), 'ports': ports, 'instances': instances}


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    """Components, nets with their pins and use, and ports of a DEF."""
    comps = {}
    nets = {}
    uses = {}
    ports = {}
    inst_pins = {}
    section = None
    buf = []
    with open(path) as f:
        for line in f:
            s = line.strip()
            if section is None:
                for name in ('COMPONENTS', 'NETS', 'PINS'):
                    if s.startswith(name + ' '):
                        section = name
                        buf = []
                continue
            if s.startswith('END '):
                section = None
                continue
            buf.append(s)
            if not s.endswith(';'):
                continue
            text = ' '.join(buf)
            buf = []
            p = text.split()
            if p[0] != '-':
                fail(f'DEF {path}: unparsed {section} statement: {text[:100]}')
            if section == 'COMPONENTS':
                comps[unescape(p[1])] = p[2]
            elif section == 'PINS':
                name = unescape(p[1])
                if '+ DIRECTION' in text:
                    ports[name] = p[p.index('DIRECTION') + 1]
                else:
                    fail(f'DEF {path}: pin {name} without a direction')
            else:
                net = unescape(p[1])
                pins = []
                k = 2
                while k < len(p) and p[k] == '(':
                    inst, pin = unescape(p[k + 1]), p[k + 2]
                    if p[k + 3] != ')':
                        fail(f'DEF {path}: unparsed connection in net {net}')
                    if inst == 'PIN':
                        pins.append((None, unescape(pin)))
                    else:
                        pin = unescape(pin)
                        pins.append((inst, pin))
                        inst_pins.setdefault(inst, {})[pin] = net
                    k += 4
                nets[net] = pins
                if 'USE' in p:
                    uses[net] = p[p.index('USE') + 1]
    if not comps or not nets:
        fail(f'DEF {path}: no components or nets')
    return {'components': comps, 'nets': nets, 'uses': uses, 'ports': ports, 'inst_pins': inst_pins}


def read_liberty_pins(paths):
    """Cell -> pin (bus names without the index) -> direction and function."""
    cells = {}
    head = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\b(direction|function)\s*:\s*"?([^";]+)')
    for path in paths:
        cell = pin = None
        with open(path) as f:
            for line in f:
                for m in head.finditer(line):
                    if m.group(1) == 'cell':
                        cell = m.group(2)
                        cells[cell] = {}
                        pin = None
                    elif m.group(1) in ('pin', 'bus'):
                        pin = re.sub(r'\[\d+\]$', '', m.group(2))
                    elif pin and cell:
                        cells[cell].setdefault(pin, {}).setdefault(m.group(3), m.group(4).strip())
    if not cells:
        fail('no cells in ' + ' '.join(paths))
    return cells
