#!/usr/bin/env python3
"""Power of a routed layout by class of cell and by unit, from a per-instance power table.

  table   one table of instances (sign-off's power/instances.tsv or one window's), checked
          against the total that the run reported
  phases  the tables of each workload window, their time-weighted sum against the total of the
          whole workload, and the groups that draw the most in each window; the sum is checked on
          the windows annotated with the whole run's static probabilities (the *_linear tables)
"""

import argparse
import glob
import json
import os
import re
from collections import deque

import power_netlist
from power_netlist import fail, read_def, read_liberty_pins

power_netlist.PROGRAM = 'power_classes'

CLASSES = [
    ('clock_tree', 'Clock-tree buffers and inverters'),
    ('clock_gate', 'Clock gates'),
    ('register_gated', 'Registers on gated clocks'),
    ('memory_pin_register_gated', 'of them memory pin registers'),
    ('register_ungated', 'Registers on ungated clocks'),
    ('memory_pin_register', 'of them memory pin registers'),
    ('hold', 'Hold delay cells'),
    ('repair', 'Repair and port buffers'),
    ('logic', 'Other logic'),
    ('memory', 'Memories'),
    ('spare', 'Spares'),
    ('decap', 'Decoupling cells'),
    ('fill', 'Fill'),
]
SUBSETS = {'memory_pin_register': 'register_ungated', 'memory_pin_register_gated': 'register_gated'}
SUMMED = [c for c, _ in CLASSES if c not in SUBSETS]
CLOCK_PORTS = ('clk', 'ring_clk', 'fe_clk')
REPAIR_NAMES = re.compile(r'^(rebuffer|fanout|load_slew|max_cap|wire|split|clone|port_)\d+$')
HOLD_NAMES = re.compile(r'^hold\d+$')
SPARE_NAMES = re.compile(r'^spare_\d+_')
UNIT_NAMES = re.compile(r'^(u_[A-Za-z0-9_]+)\.')


def memory_wrappers(rtl_dir, components):
    """Hierarchical names of the SRAM wrappers: each macro's name less its instance in the wrapper."""
    leaves = set()
    for path in glob.glob(os.path.join(rtl_dir, 'acq_sram_*.sv')):
        for m in re.finditer(r'^\s*RM_IHPSG13_\w+\s+(\w+)\s*\(', open(path).read(), re.M):
            leaves.add(m.group(1))
    if not leaves:
        fail(f'no memory macro instance in {rtl_dir}/acq_sram_*.sv')
    wrappers = []
    for name, master in components.items():
        if master.startswith('RM_IHPSG13_'):
            head, _, leaf = name.rpartition('.')
            if leaf not in leaves:
                fail(f'memory {name}: instance name {leaf} is not that of a wrapper in the RTL')
            wrappers.append(head + '.')
    return tuple(sorted(wrappers))


def classify(layout, cells, rtl_dir):
    comps = layout['components']
    nets = layout['nets']
    inst_pins = layout['inst_pins']
    wrappers = memory_wrappers(rtl_dir, comps)

    def pin_info(master, pin):
        return cells.get(master, {}).get(re.sub(r'\[\d+\]$', '', pin), {})

    # clock trees from the clock ports, through buffers, inverters and clock gates
    clock_net = {}
    queue = deque()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst is None and pin in CLOCK_PORTS:
                clock_net[net] = False
                queue.append(net)
    if len(queue) != len(CLOCK_PORTS):
        fail(f'{len(queue)} clock port nets found, {len(CLOCK_PORTS)} expected')
    kind = {}
    register_gated = {}
    while queue:
        net = queue.popleft()
        gated = clock_net[net]
        for inst, pin in nets[net]:
            if inst is None:
                continue
            master = comps[inst]
            info = pin_info(master, pin)
            if info.get('direction') != 'input':
                continue
            outs = [p for p, v in cells.get(master, {}).items() if isinstance(v, dict) and v.get('direction') == 'output']
            if cells.get(master, {}).get('_gate'):
                kind[inst] = 'clock_gate'
                for out in outs:
                    onet = inst_pins[inst].get(out)
                    if onet and onet not in clock_net:
                        clock_net[onet] = True
                        queue.append(onet)
            elif cells.get(master, {}).get('_sequential'):
                if pin in ('CLK', 'GATE', 'GATE_N'):
                    register_gated[inst] = gated
            elif master.startswith('RM_IHPSG13_'):
                continue
            elif len(outs) == 1 and cells[master][outs[0]].get('function') in ('A', '!(A)') and not SPARE_NAMES.match(inst):
                kind[inst] = 'clock_tree'
                onet = inst_pins[inst].get(outs[0])
                if onet and onet not in clock_net:
                    clock_net[onet] = gated
                    queue.append(onet)

    unclassified = []
    for inst, master in comps.items():
        if master.startswith('sg13g2_decap_'):
            kind[inst] = 'decap'
        elif master.startswith('sg13g2_fill'):
            kind[inst] = 'fill'
        elif master.startswith('RM_IHPSG13_'):
            kind[inst] = 'memory'
        elif SPARE_NAMES.match(inst):
            kind[inst] = 'spare'
        elif inst in kind:
            continue
        elif master not in cells:
            unclassified.append(f'{inst} ({master}, no Liberty cell)')
        elif cells[master].get('_sequential'):
            if inst not in register_gated:
                unclassified.append(f'{inst} ({master}, a register on no clock tree)')
            elif inst.startswith(wrappers):
                kind[inst] = 'memory_pin_register_gated' if register_gated[inst] else 'memory_pin_register'
            else:
                kind[inst] = 'register_gated' if register_gated[inst] else 'register_ungated'
        elif cells[master].get('_gate'):
            unclassified.append(f'{inst} ({master}, a clock gate on no clock tree)')
        elif master.startswith('sg13g2_dlygate') or HOLD_NAMES.match(inst):
            kind[inst] = 'hold'
        elif REPAIR_NAMES.match(inst):
            kind[inst] = 'repair'
        else:
            kind[inst] = 'logic'
    if unclassified:
        fail(f'{len(unclassified)} instances not classified: ' + ', '.join(unclassified[:10]))
    gated_memory = [i for i, k in kind.items() if k == 'memory_pin_register_gated']
    return kind, register_gated, clock_net, gated_memory


def assign_units(layout, cells, kind):
    """Unit of each instance: its name's top level, else that of the nearest named cell it drives."""
    comps = layout['components']
    nets = layout['nets']
    inst_pins = layout['inst_pins']
    unit = {}
    fixed = {'clock_tree': '(clock trees)', 'spare': '(spares)', 'decap': '(decoupling)', 'fill': '(fill)'}
    queue = deque()
    for inst in sorted(comps):
        if kind[inst] in fixed:
            unit[inst] = fixed[kind[inst]]
            continue
        m = UNIT_NAMES.match(inst)
        if m:
            unit[inst] = m.group(1)
            queue.append(inst)

    def direction(inst, pin):
        return cells.get(comps[inst], {}).get(re.sub(r'\[\d+\]$', '', pin), {}).get('direction')

    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst is not None and direction(inst, pin) == 'output':
                drivers[net] = inst
    while queue:
        inst = queue.popleft()
        for pin, net in inst_pins.get(inst, {}).items():
            if direction(inst, pin) != 'input':
                continue
            d = drivers.get(net)
            if d and d not in unit:
                unit[d] = unit[inst]
                queue.append(d)
    # cells that drive only ports take the unit of the cell that drives them
    changed = True
    while changed:
        changed = False
        for inst in comps:
            if inst in unit:
                continue
            for pin, net in inst_pins.get(inst, {}).items():
                d = drivers.get(net)
                if direction(inst, pin) == 'input' and d in unit and not unit[d].startswith('('):
                    unit[inst] = unit[d]
                    changed = True
                    break
    for inst in comps:
        unit.setdefault(inst, '(ports)')
    return unit


def read_instances(path, comps):
    power = {}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(f, 2):
            p = line.rstrip('\n').split('\t')
            try:
                if len(p) != 6:
                    raise ValueError
                values = [float(x) for x in p[2:]]
            except ValueError:
                fail(f'{path}:{number}: unparsed line: {line.strip()[:100]}')
            name = p[0]
            if name not in comps:
                fail(f'{path}:{number}: instance {name} is not in the layout')
            if comps[name] != p[1]:
                fail(f'{path}:{number}: instance {name} is {p[1]} in the table, {comps[name]} in the layout')
            if name in power:
                fail(f'{path}:{number}: instance {name} twice')
            power[name] = values
    missing = [n for n in comps if n not in power]
    if missing:
        fail(f'{path}: {len(missing)} instances of the layout missing, first {missing[:5]}')
    return power


def tables(power, kind, unit):
    by_class = {c: [0, 0.0, 0.0, 0.0, 0.0] for c, _ in CLASSES}
    by_unit = {}
    for inst, values in power.items():
        k = kind[inst]
        rows = [k]
        if k in SUBSETS:
            rows = [k, SUBSETS[k]]
        for r in rows:
            row = by_class[r]
            row[0] += 1
            for i in range(4):
                row[i + 1] += values[i] * 1e3
        u = by_unit.setdefault(unit[inst], {'count': 0, 'total': 0.0, 'register': 0.0, 'logic': 0.0,
                                            'clock_gate': 0.0, 'memory': 0.0, 'other': 0.0})
        u['count'] += 1
        u['total'] += values[3] * 1e3
        group = ('register' if k.startswith('register') or k in SUBSETS else
                 'logic' if k in ('logic', 'hold', 'repair') else k if k in ('clock_gate', 'memory') else 'other')
        u[group] += values[3] * 1e3
    return by_class, by_unit


def format_tables(by_class, by_unit, title):
    total = sum(by_class[c][4] for c in SUMMED)
    lines = [title, '', f'{"Class":44s} {"Count":>8s} {"mW":>9s} {"Share":>7s}']
    for c, label in CLASSES:
        n, _, _, _, mw = by_class[c]
        lines.append(f'{("  " + label) if c in SUBSETS else label:44s} {n:8d} {mw:9.3f} '
                     f'{100 * mw / total:6.1f}%')
    lines.append(f'{"Total":44s} {sum(by_class[c][0] for c in SUMMED):8d} {total:9.3f} {100.0:6.1f}%')
    lines += ['', f'{"Unit":22s} {"Count":>8s} {"mW":>9s} {"Share":>7s} {"registers":>10s} {"logic":>9s} '
              f'{"gates":>7s} {"memories":>9s} {"other":>7s}']
    for name, u in sorted(by_unit.items(), key=lambda x: -x[1]['total']):
        lines.append(f'{name:22s} {u["count"]:8d} {u["total"]:9.3f} {100 * u["total"] / total:6.1f}% '
                     f'{u["register"]:10.3f} {u["logic"]:9.3f} {u["clock_gate"]:7.3f} {u["memory"]:9.3f} '
                     f'{u["other"]:7.3f}')
    return '\n'.join(lines) + '\n', total


def load_layout(a):
    layout = read_def(a.def_file)
    cells = read_liberty_cells(a.liberty)
    kind, gated, clock_net, gated_memory = classify(layout, cells, a.rtl)
    unit = assign_units(layout, cells, kind)
    return layout, cells, kind, gated, clock_net, gated_memory, unit


def read_liberty_cells(paths):
    cells = read_liberty_pins(paths)
    for path in paths:
        cell = None
        with open(path) as f:
            for line in f:
                m = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', line)
                if m:
                    cell = m.group(1)
                elif cell and re.search(r'\b(ff|latch|statetable)\s*\(', line):
                    cells[cell]['_sequential'] = True
                elif cell and re.search(r'clock_gating_integrated_cell', line):
                    cells[cell]['_gate'] = True
    for flags in cells.values():
        if flags.get('_gate'):
            flags.pop('_sequential', None)
    return cells


def expected_mw(report):
    data = json.load(open(report))
    value = data.get('figures', {}).get('power_mw')
    if not isinstance(value, (int, float)):
        fail(f'{report}: no power_mw figure')
    return float(value), float(data['figures'].get('workload_ns', 0.0))


def cmd_table(a):
    layout, cells, kind, gated, clock_net, gated_memory, unit = load_layout(a)
    power = read_instances(a.instances, layout['components'])
    by_class, by_unit = tables(power, kind, unit)
    text, total = format_tables(by_class, by_unit, f'Power by class and unit: {a.instances}')
    reference, _ = expected_mw(a.report)
    deviation = (total - reference) / reference
    text += (f'\nsum of the instances {total:.4f} mW, report {reference:.4f} mW, '
             f'difference {100 * deviation:+.4f}% (limit {100 * a.tolerance:.2f}%)\n')
    text += f'memory pin registers on gated clocks: {len(gated_memory)}\n'
    os.makedirs(a.out, exist_ok=True)
    with open(os.path.join(a.out, 'classes.txt'), 'w') as f:
        f.write(text)
    json.dump({'classes': by_class, 'units': by_unit, 'total_mw': total, 'report_mw': reference},
              open(os.path.join(a.out, 'classes.json'), 'w'), indent=1)
    print(text, end='')
    if abs(deviation) > a.tolerance:
        fail(f'sum of the instances {total:.4f} mW differs from the report {reference:.4f} mW by '
             f'{100 * deviation:+.3f}%')
    print('power_classes: PASS')


def group_name(inst):
    return re.sub(r'\[\d+\]', '[*]', re.sub(r'_\d+$', '_*', inst.split('$')[0]))


def read_activity(path):
    act = {}
    with open(path) as f:
        for line in f:
            if line.startswith('#'):
                continue
            p = line.rstrip('\n').split('\t')
            if len(p) != 3:
                fail(f'{path}: unparsed activity line: {line.strip()[:100]}')
            act[p[0]] = (float(p[1]), float(p[2]))
    return act


def cmd_phases(a):
    layout, cells, kind, gated, clock_net, gated_memory, unit = load_layout(a)
    comps = layout['components']
    windows = {}
    with open(a.windows) as f:
        for line in f:
            p = line.split()
            if p and p[0] == 'window':
                windows[p[1]] = (float(p[2]), float(p[3]))
    names = a.names
    for w in names:
        if w not in windows:
            fail(f'{a.windows}: no window {w}')
    start = min(windows[w][0] for w in names)
    end = max(windows[w][1] for w in names)
    covered = sum(windows[w][1] - windows[w][0] for w in names)
    if abs(covered - (end - start)) > 1e-3 or start != 0.0:
        fail(f'windows do not tile the run: {windows}')
    for w in names:
        windows[f'{w}_linear'] = windows[w]
    windows['whole'] = (start, end)
    reference, workload_ns = expected_mw(a.report)

    period = 1e-6 / a.clock_mhz
    results = {}
    text = []
    linear = [f'{w}_linear' for w in names]
    for w in linear + names + ['whole']:
        power = read_instances(os.path.join(a.power_dir, f'{w}.instances.tsv'), comps)
        by_class, by_unit = tables(power, kind, unit)
        span = windows[w][1] - windows[w][0]
        if w == 'whole':
            title = f'Whole workload: 0 to {end / 1e6:.4f} ms'
        else:
            title = (f'Window {w}: {windows[w][0] / 1e6:.4f} to {windows[w][1] / 1e6:.4f} ms ({span / 1e6:.4f} ms), '
                     + ('the whole run\'s static probabilities' if w in linear else 'its own static probabilities'))
        table, total = format_tables(by_class, by_unit, title)
        act = read_activity(os.path.join(a.activity_dir, f'{w}.tsv'))
        groups = {}
        for inst, values in power.items():
            if kind[inst] in ('decap', 'fill'):
                continue
            g = groups.setdefault((group_name(inst), comps[inst].rsplit('_', 1)[0]),
                                  {'mw': 0.0, 'count': 0, 'clock': [], 'out': []})
            g['mw'] += values[3] * 1e3
            g['count'] += 1
            for pin, net in layout['inst_pins'].get(inst, {}).items():
                key = f'{inst}.{pin}'
                if key not in act:
                    continue
                direction = cells.get(comps[inst], {}).get(re.sub(r'\[\d+\]$', '', pin), {}).get('direction')
                if pin in ('CLK', 'A_CLK', 'B_CLK') or (kind[inst] == 'clock_tree' and direction == 'input'):
                    g['clock'].append(act[key][0] * period)
                elif direction == 'output':
                    g['out'].append(act[key][0] * period)
        top = sorted(groups.items(), key=lambda x: -x[1]['mw'])[:a.top]
        table += (f'\nLargest groups ({a.top}), toggles per {a.clock_mhz:.0f} MHz cycle at the clock pins and '
                  f'outputs (mean over the group)\n{"Group":58s} {"Master":16s} {"Count":>6s} {"mW":>8s} '
                  f'{"Clock":>7s} {"Output":>7s}\n')
        for (name, master), g in top:
            clock = f'{sum(g["clock"]) / len(g["clock"]):7.3f}' if g['clock'] else f'{"-":>7s}'
            out = f'{sum(g["out"]) / len(g["out"]):7.4f}' if g['out'] else f'{"-":>7s}'
            table += (f'{name[:58]:58s} {master.replace("sg13g2_", "")[:16]:16s} {g["count"]:6d} '
                      f'{g["mw"]:8.3f} {clock} {out}\n')
        dynamic = sum(row[1] + row[2] for c, row in by_class.items() if c != 'memory' and c not in SUBSETS)
        c_sw = dynamic * 1e-3 / (a.vdd ** 2 * a.clock_mhz * 1e6) * 1e12
        table += (f'\nstandard cells {dynamic:.3f} mW dynamic (internal and switching, memories left out), '
                  f'C_sw = P / (V^2 f) = {c_sw:.1f} pF per cycle\n')
        results[w] = {'classes': by_class, 'units': by_unit, 'total_mw': total, 'span_ns': span,
                      'dynamic_cells_mw': dynamic, 'c_sw_pf': c_sw,
                      'top': [[n, m, g['mw'], g['count'], g['clock'] and sum(g['clock']) / len(g['clock']),
                               g['out'] and sum(g['out']) / len(g['out'])] for (n, m), g in top]}
        text.append(table)

    def weighted_sum(columns, field=lambda r: r['total_mw']):
        return sum(field(results[w]) * results[w]['span_ns'] for w in columns) / (end - start)

    weighted = weighted_sum(linear)
    weighted_own = weighted_sum(names)
    whole = results['whole']['total_mw']
    deviation = (weighted - reference) / reference
    summary = ['Time-weighted sum of the windows against the workload', '',
               'linear: each window\'s toggle rates with the whole run\'s static probabilities (checked)',
               'own: each window\'s toggle rates and static probabilities (not additive, not checked)', '',
               f'{"Window":10s} {"From ms":>9s} {"To ms":>9s} {"Span ms":>9s} {"linear mW":>10s} {"own mW":>9s}']
    for w in names:
        summary.append(f'{w:10s} {windows[w][0] / 1e6:9.4f} {windows[w][1] / 1e6:9.4f} '
                       f'{(windows[w][1] - windows[w][0]) / 1e6:9.4f} {results[w + "_linear"]["total_mw"]:10.3f} '
                       f'{results[w]["total_mw"]:9.3f}')
    summary += ['', f'{"Class":44s} {"linear sum":>10s} {"own sum":>9s} {"whole run":>10s}']
    for c, label in CLASSES:
        def field(r, c=c):
            return r['classes'][c][4]
        summary.append(f'{label:44s} {weighted_sum(linear, field):10.3f} {weighted_sum(names, field):9.3f} '
                       f'{field(results["whole"]):10.3f}')
    summary += ['',
                f'time-weighted sum {weighted:.4f} mW, whole run of the same simulation {whole:.4f} mW, '
                f'sign-off {reference:.4f} mW',
                f'sum against sign-off {100 * deviation:+.3f}% (limit {100 * a.tolerance:.1f}%), '
                f'against the whole run {100 * (weighted - whole) / whole:+.4f}%, '
                f'whole run against sign-off {100 * (whole - reference) / reference:+.3f}%',
                f'with the windows\' own probabilities {weighted_own:.4f} mW, '
                f'{100 * (weighted_own - reference) / reference:+.3f}% against sign-off (not checked)',
                f'simulated {end:.3f} ns, sign-off\'s workload {workload_ns:.3f} ns', '']
    out = '\n'.join(summary) + '\n' + '\n'.join(text)
    os.makedirs(a.out, exist_ok=True)
    with open(os.path.join(a.out, 'phases.txt'), 'w') as f:
        f.write(out)
    json.dump({'clock_mhz': a.clock_mhz, 'vdd': a.vdd,
               'windows': {w: windows[w] for w in names}, 'results': results, 'weighted_mw': weighted,
               'weighted_own_mw': weighted_own, 'whole_mw': whole, 'report_mw': reference,
               'c_sw_search_pf': results['search']['c_sw_pf'] if 'search' in results else None,
               'c_sw_search_linear_pf': results['search_linear']['c_sw_pf'] if 'search' in results else None},
              open(os.path.join(a.out, 'phases.json'), 'w'), indent=1)
    print(out, end='')
    failed = []
    whole_deviation = (whole - reference) / reference
    if abs(whole_deviation) > a.tolerance:
        failed.append(f'whole run of the simulation {whole:.4f} mW differs from sign-off\'s {reference:.4f} mW by '
                      f'{100 * whole_deviation:+.3f}%')
    if abs(deviation) > a.tolerance:
        failed.append(f'time-weighted sum {weighted:.4f} mW differs from sign-off\'s {reference:.4f} mW by '
                      f'{100 * deviation:+.3f}%')
    if failed:
        fail('; '.join(failed))
    print('power_phases: PASS')


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = ap.add_subparsers(dest='cmd', required=True)
    for name in ('table', 'phases'):
        p = sub.add_parser(name)
        p.add_argument('--def', dest='def_file', required=True)
        p.add_argument('--liberty', required=True, nargs='+')
        p.add_argument('--rtl', default='rtl')
        p.add_argument('--report', required=True)
        p.add_argument('--out', required=True)
    t = sub.choices['table']
    t.add_argument('--instances', required=True)
    t.add_argument('--tolerance', type=float, default=0.001)
    p = sub.choices['phases']
    p.add_argument('--windows', required=True)
    p.add_argument('--names', nargs='+', default=['load', 'capture', 'search'])
    p.add_argument('--power-dir', required=True)
    p.add_argument('--activity-dir', required=True)
    p.add_argument('--tolerance', type=float, default=0.01)
    p.add_argument('--clock-mhz', type=float, default=120.0)
    p.add_argument('--vdd', type=float, default=1.2)
    p.add_argument('--top', type=int, default=12)
    a = ap.parse_args()
    for path in [a.def_file, a.report] + a.liberty + [getattr(a, 'instances', a.def_file), getattr(a, 'windows', a.def_file)]:
        if not os.path.isfile(path):
            fail(f'missing input {path}')
    (cmd_table if a.cmd == 'table' else cmd_phases)(a)


if __name__ == '__main__':
    main()
