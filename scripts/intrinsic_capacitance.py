#!/usr/bin/env python3
"""Intrinsic supply capacitance of a routed layout: standard cells and static nets.

Two steps, which make intrinsic-capacitance runs with ngspice between them:

  deck  counts the masters of the layout's DEF, reads their netlists from the kit's
        cell netlist (a run-time copy), enumerates static input states and writes
        one ngspice deck for each master.  Every state is an instance on its own VDD source, which
        carries the AC excitation; the capacitance is -Im(I)/(2 pi f) at 1 MHz.  A
        second instance of each state, on a VDD source without AC, carries an AC
        current source on its output, which gives the output's on-resistance.
  sum   reads the ngspice log, the sign-off SPEF and the workload's activity, and
        writes the per-master CSV and the summary.

Every missing netlist, unknown master, net without activity, unparsed result line
or failed state check stops with exit code 1.
"""

import argparse
import csv
import itertools
import json
import math
import os
import re
import sys

VDD = 1.2
FREQ = 1e6
# Memory macros: the kit has no transistor netlist of them in the cell netlists, and
# the specification leaves their arrays out, since they are decoupled inside the macros.
MEMORY = re.compile(r'^RM_IHPSG13_')
# Masters with a stored state; each needs an entry in STATE below.
SEQUENTIAL = re.compile(r'^sg13g2_(s?dfr|sdfbb|dl[hl]|s?lgcp|sighold)')

# Stored state of the sequential masters used.  The inputs in 'fixed' are held at that level;
# the rest are enumerated.  'hold' maps the clock level at which a latch of the cell holds to
# the internal node that carries the stored bit.  The deck uses a copy of the kit's subcircuit
# with a 1 kOhm resistor from that node to a port tied to the stored level: in the right state
# it carries no current, so it changes neither the operating point nor, at 1 MHz, the
# capacitance, and it keeps the solver out of the other stable state.  The output 'check'
# must then equal the stored bit.  Nodes follow the kit netlist: in the scan flops Q = net5
# (the slave's node, which the master drives through the transmission gate when CLK = 1);
# in the clock gate int_GATE is the latch node, which holds when CLK = 1, and GCLK = int_GATE.
STATE = {
    'sg13g2_sdfrbpq_1': {'fixed': {'RESET_B': 1}, 'clock': 'CLK', 'hold': {0: 'net5', 1: 'net5'}, 'check': 'Q'},
    'sg13g2_sdfrbpq_2': {'fixed': {'RESET_B': 1}, 'clock': 'CLK', 'hold': {0: 'net5', 1: 'net5'}, 'check': 'Q'},
    'sg13g2_slgcp_1': {'fixed': {}, 'clock': 'CLK', 'hold': {1: 'int_GATE'}, 'check': 'GCLK'},
}
HOLD_OHM = 1000


def fail(msg):
    print('intrinsic_capacitance: FAIL ' + msg, file=sys.stderr)
    sys.exit(1)


def def_masters(path):
    """Instance name -> master from the COMPONENTS section of a DEF."""
    inst = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                p = line.split()
                if len(p) >= 3 and p[0] == '-':
                    inst[p[1].replace('\\', '')] = p[2]
    if not inst:
        fail(f'no COMPONENTS in {path}')
    return inst


def subckts(path):
    """Master -> (ports, device lines) from a SPICE cell netlist."""
    cells = {}
    name = None
    with open(path) as f:
        for line in f:
            p = line.split()
            if not p:
                continue
            if p[0].lower() == '.subckt':
                name = p[1]
                cells[name] = (p[2:], [])
            elif p[0].lower() == '.ends':
                name = None
            elif name and p[0][0] in 'XxMm':
                cells[name][1].append(line)
    return cells


def lef_outputs(path):
    out = {}
    macro = pin = None
    with open(path) as f:
        for line in f:
            p = line.split()
            if not p:
                continue
            if p[0] == 'MACRO':
                macro = p[1]
                out[macro] = set()
            elif p[0] == 'PIN':
                pin = p[1]
            elif p[0] == 'DIRECTION' and macro and pin and p[1].startswith('OUTPUT'):
                out[macro].add(pin)
    return out


def states(master, inputs):
    """List of (input levels, stored bit or None, node to hold or None)."""
    st = STATE.get(master)
    if SEQUENTIAL.match(master) and st is None:
        fail(f'sequential master {master} has no stored-state entry')
    free = [i for i in inputs if not st or i not in st['fixed']]
    result = []
    for bits in itertools.product((0, 1), repeat=len(free)):
        levels = dict(zip(free, bits))
        if st:
            levels.update(st['fixed'])
            node = st['hold'].get(levels[st['clock']])
            if node:
                result += [(levels, s, node) for s in (0, 1)]
            else:
                result.append((levels, None, None))
        else:
            result.append((levels, None, None))
    return result


def hold_subckt(cells, master, node):
    ports, devs = cells[master]
    return ([f'.subckt hold_{master}_{node} {" ".join(ports)} HOLD'] + [d.rstrip('\n') for d in devs]
            + [f'rhold {node} HOLD {HOLD_OHM}', '.ends'])


def cmd_deck(a):
    inst = def_masters(a.def_file)
    count = {}
    for m in inst.values():
        count[m] = count.get(m, 0) + 1
    cells = subckts(a.netlist)
    outs = lef_outputs(a.lef)
    masters = {}
    missing = []
    for m in sorted(count):
        if MEMORY.match(m):
            masters[m] = {'count': count[m], 'kind': 'memory', 'devices': None}
            continue
        if m not in cells:
            missing.append(m)
            continue
        ports, devs = cells[m]
        if m not in outs:
            fail(f'{m} has a netlist but no LEF macro')
        if 'VDD' not in ports or 'VSS' not in ports:
            fail(f'{m}: no VDD or VSS port')
        kind = ('decap' if m.startswith('sg13g2_decap_') else 'fill' if m.startswith('sg13g2_fill_')
                else 'cell')
        masters[m] = {'count': count[m], 'kind': kind, 'devices': len(devs), 'ports': ports,
                      'outputs': [p for p in ports if p in outs[m]],
                      'inputs': [p for p in ports if p not in outs[m] and p not in ('VDD', 'VSS')]}
    if missing:
        fail('masters without a netlist in ' + a.netlist + ': ' + ' '.join(missing))

    head = ['.lib cornerMOSlv.lib mos_tt', f'.include {os.path.basename(a.netlist)}', '.temp 27']
    items = []
    decks = []
    k = 0
    os.makedirs(a.out, exist_ok=True)
    for m, d in masters.items():
        if d['kind'] == 'fill' and d['devices'] != 0:
            fail(f'fill master {m} has {d["devices"]} devices')
        if d['kind'] in ('memory', 'fill'):
            continue
        lines = [f'static states of {m}'] + head
        holds = sorted({n for _, _, n in states(m, d['inputs']) if n})
        for n in holds:
            lines += hold_subckt(cells, m, n)
        ctl = ['.control', 'op']
        acl = [f'ac lin 1 {FREQ:g} {FREQ:g}']
        for levels, stored, node in states(m, d['inputs']):
            k += 1
            # capacitance instance: inputs tied to the AC-driven VDD node or to VSS
            conn = []
            for p in d['ports']:
                if p == 'VDD':
                    conn.append(f'vd{k}')
                elif p == 'VSS':
                    conn.append('0')
                elif p in levels:
                    conn.append(f'vd{k}' if levels[p] else '0')
                else:
                    conn.append(f'o{k}_{p}')
            sub = m
            if node:
                conn.append(f'vd{k}' if stored else '0')
                sub = f'hold_{m}_{node}'
            lines.append(f'xc{k} {" ".join(conn)} {sub}')
            lines.append(f'vc{k} vd{k} 0 dc {VDD} ac 1')
            # resistance instance: same state on a VDD source without AC, AC current into the output
            conn_r = [c.replace(f'vd{k}', f'vr{k}').replace(f'o{k}_', f'r{k}_') for c in conn]
            lines.append(f'xr{k} {" ".join(conn_r)} {sub}')
            lines.append(f'vr{k} vr{k} 0 dc {VDD}')
            outp = d['outputs'][0] if d['outputs'] else None
            if outp:
                lines.append(f'ir{k} 0 r{k}_{outp} dc 0 ac 1')
            qpin = STATE.get(m, {}).get('check') if node else None
            if qpin:
                ctl.append(f'print v(o{k}_{qpin}) v(r{k}_{qpin})')
            acl.append(f'let cap_{k} = -imag(i(vc{k})) / (2 * pi * {FREQ:g}) * 1e15')
            acl.append(f'print cap_{k}')
            if outp:
                acl.append(f'let rout_{k} = abs(v(r{k}_{outp}))')
                acl.append(f'print rout_{k}')
            items.append({'k': k, 'master': m, 'levels': levels, 'stored': stored, 'out': outp,
                          'q': f'o{k}_{qpin}'.lower() if qpin else None,
                          'qr': f'r{k}_{qpin}'.lower() if qpin else None})
        name = f'{m}.cir'
        with open(os.path.join(a.out, name), 'w') as f:
            f.write('\n'.join(lines + ctl + acl + ['.endc', '.end']) + '\n')
        decks.append(name)
    with open(os.path.join(a.out, 'decks.txt'), 'w') as f:
        f.write('\n'.join(decks) + '\n')
    with open(os.path.join(a.out, 'cells.json'), 'w') as f:
        json.dump({'def': a.def_file, 'masters': masters, 'items': items, 'decks': decks}, f, indent=1)
    sim = sum(1 for d in masters.values() if d['kind'] not in ('memory',) and d.get('devices'))
    print(f'deck: {len(masters)} masters, {sim} simulated, {k} static states, '
          f'{len(inst)} instances')


RESULT = re.compile(r'^(cap|rout)_(\d+)\s*=\s*(\S+)\s*$')
VOLT = re.compile(r'^v\((\w+)\)\s*=\s*(\S+)\s*$')


def read_log(paths, items):
    cap, rout, volt = {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f'missing ngspice log {path}')
        with open(path) as f:
            for line in f:
                s = line.strip()
                if re.search(r'\berror\b', s, re.I) or 'singular matrix' in s.lower() \
                        or 'simulation(s) aborted' in s.lower() or 'no convergence' in s.lower():
                    fail(f'ngspice: {s}')
                if s.startswith(('cap_', 'rout_')):
                    mt = RESULT.match(s)
                    try:
                        val = float(mt.group(3)) if mt else None
                    except ValueError:
                        val = None
                    if val is None or not math.isfinite(val):
                        fail(f'unparsed ngspice line: {s}')
                    (cap if mt.group(1) == 'cap' else rout)[int(mt.group(2))] = val
                elif s.startswith('v('):
                    mt = VOLT.match(s)
                    try:
                        volt[mt.group(1)] = float(mt.group(2))
                    except (AttributeError, ValueError):
                        fail(f'unparsed ngspice line: {s}')
    for it in items:
        if it['k'] not in cap:
            fail(f'no capacitance for state {it["k"]} of {it["master"]}')
        if it['out'] and it['k'] not in rout:
            fail(f'no output resistance for state {it["k"]} of {it["master"]}')
        if it['q']:
            for node in (it['q'], it['qr']):
                if node not in volt:
                    fail(f'no stored-state voltage {node} of {it["master"]}')
                if abs(volt[node] - it['stored'] * VDD) > 0.1 * VDD:
                    fail(f'{it["master"]} state {it["k"]}: Q = {volt[node]:.3f} V, stored bit {it["stored"]}')
    return cap, rout


def tcl_unescape(s):
    return re.sub(r'\\(.)', r'\1', s)


def read_activity(path):
    """Pin -> (transitions per second, static probability), from sign-off's activity script or
    from a phase window's table of make power-phases (pin, density, probability, tab-separated)."""
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    table = path.endswith('.tsv')
    with open(path) as f:
        for line in f:
            if table:
                if line.startswith('#'):
                    continue
                p = line.rstrip('\n').split('\t')
                try:
                    if len(p) != 3:
                        raise ValueError
                    act[p[0]] = (float(p[1]), float(p[2]))
                except ValueError:
                    fail(f'unparsed activity line: {line.strip()[:120]}')
                continue
            if not line.startswith('set "::so::activity('):
                continue
            mt = pat.match(line)
            if not mt:
                fail(f'unparsed activity line: {line.strip()[:120]}')
            act[tcl_unescape(mt.group(1))] = (float(mt.group(2)), float(mt.group(3)))
    if not act:
        fail(f'no activity in {path}')
    return act


def read_spef(path):
    """Nets with their driver, ground capacitance and coupling lines (pF)."""
    names = {}
    nets = []
    pin_net = {}
    cur = None
    section = None
    with open(path) as f:
        it = iter(f)
        for line in it:
            if line.startswith('*NAME_MAP'):
                break
        for line in it:
            if line.startswith('*D_NET'):
                p = line.split()
                cur = {'name': names.get(p[1], p[1]), 'id': p[1], 'total': float(p[2]),
                       'driver': None, 'ground': 0.0, 'cc': []}
                nets.append(cur)
                section = None
                continue
            if cur is None:
                p = line.split(None, 1)
                if len(p) == 2 and p[0].startswith('*') and p[0][1:].isdigit():
                    names[p[0]] = p[1].strip().replace('\\', '')
                continue
            s = line.strip()
            if s in ('*CONN', '*CAP', '*RES'):
                section = s
                continue
            if s == '*END':
                cur = None
                continue
            p = s.split()
            if section == '*CONN' and p and p[0] in ('*I', '*P'):
                node = p[1]
                key = node if p[0] == '*P' else node
                pin_net[key] = cur['id']
                if (p[0] == '*I' and p[2] == 'O') or (p[0] == '*P' and p[2] == 'I'):
                    if p[0] == '*I':
                        inst, pin = node.rsplit(':', 1)
                        cur['driver'] = (names.get(inst, inst) + '.' + pin, p[4] if len(p) > 4 else '')
                    else:
                        cur['driver'] = (names.get(node, node), 'port')
            elif section == '*CAP':
                if len(p) == 3:
                    cur['ground'] += float(p[2])
                elif len(p) == 4:
                    cur['cc'].append((p[1], p[2], float(p[3])))
                else:
                    fail(f'unparsed SPEF capacitance line: {s}')
    if not nets:
        fail(f'no nets in {path}')
    return nets, pin_net


def node_net(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    head = node.split(':', 1)[0]
    if head in pin_net:          # a port's internal node is not named so; a net's is *N:k
        return pin_net[head]
    return head if head.startswith('*') else None


def cmd_sum(a):
    data = json.load(open(a.cells))
    masters, items = data['masters'], data['items']
    logdir = os.path.dirname(a.cells)
    cap, rout = read_log([os.path.join(logdir, d[:-4] + '.log') for d in data['decks']], items)
    period = 1e-6 / a.clock_mhz

    # cells
    per = {}
    for it in items:
        d = per.setdefault(it['master'], {'caps': [], 'r': [], 'low': None, 'high': None})
        d['caps'].append(cap[it['k']])
        free = [v for p, v in it['levels'].items() if p not in STATE.get(it['master'], {}).get('fixed', {})]
        if d['low'] is None and not any(free) and it['stored'] in (None, 0):
            d['low'] = cap[it['k']]
        if all(free) and it['stored'] in (None, 1):
            d['high'] = cap[it['k']]
        if it['out']:
            d['r'].append(rout[it['k']])
    for m, d in masters.items():
        if d['kind'] in ('cell', 'decap') and m not in per:
            fail(f'{m} was not simulated')
    rmax = {m: max(d['r']) for m, d in per.items() if d['r']}

    # instance output activity, for the share of cells without an output transition in a cycle
    inst = def_masters(data['def'])
    act = read_activity(a.activity)
    quiet = {}
    for name, m in inst.items():
        d = masters[m]
        if d['kind'] != 'cell' or not d['outputs']:
            continue
        key = name.replace('/', '.') + '.' + d['outputs'][0]
        if key not in act:
            continue        # an output without a net (unconnected spare output) has no activity
        dens = act[key][0] * period
        quiet.setdefault(m, []).append(max(0.0, 1.0 - dens))

    rows = []
    fam_tot = {}
    tot = {'cell_min': 0.0, 'cell_mean': 0.0, 'cell_quiet': 0.0, 'decap_sim': 0.0}
    for m, d in sorted(masters.items()):
        row = {'master': m, 'kind': d['kind'], 'count': d['count'], 'devices': d['devices']}
        if m in per:
            c = per[m]['caps']
            if min(c) <= 0:
                fail(f'{m}: capacitance {min(c):.3f} fF in a static state')
            row.update({'states': len(c), 'c_min_ff': min(c), 'c_mean_ff': sum(c) / len(c),
                        'c_max_ff': max(c), 'c_all_low_ff': per[m]['low'], 'c_all_high_ff': per[m]['high'],
                        'r_out_max_ohm': rmax.get(m, '')})
            row['total_min_pf'] = row['c_min_ff'] * d['count'] / 1000
            row['total_mean_pf'] = row['c_mean_ff'] * d['count'] / 1000
            if d['kind'] == 'cell':
                q = quiet.get(m, [])
                row['quiet_share'] = sum(q) / len(q) if q else ''
                tot['cell_min'] += row['total_min_pf']
                tot['cell_mean'] += row['total_mean_pf']
                tot['cell_quiet'] += row['c_min_ff'] * sum(q) / 1000 if q else row['total_min_pf']
                fam = re.sub(r'_\d+$', '', m.replace('sg13g2_', ''))
                fam_tot[fam] = fam_tot.get(fam, 0.0) + row['total_min_pf']
            else:
                tot['decap_sim'] += row['total_min_pf']
        rows.append(row)

    # nets
    nets, pin_net = read_spef(a.spef)
    idx = {n['id']: n for n in nets}
    missing = []
    for n in nets:
        drv = n['driver']
        if drv is None:
            missing.append(n['name'] + ' (no driver)')
            continue
        key = drv[0].replace('/', '.')
        if key not in act:
            missing.append(n['name'] + ' (driver ' + key + ')')
            continue
        dens, p1 = act[key]
        sw = min(1.0, dens * period)
        n['high'] = max(0.0, p1 - sw / 2)
        n['low'] = max(0.0, (1 - p1) - sw / 2)
        n['sw'] = sw
        n['r'] = rmax.get(drv[1]) if drv[1] != 'port' else None
    if missing:
        fail(f'{len(missing)} nets without activity: ' + ', '.join(missing[:10]))
    c_ground_high = c_ground_both = c_cc = c_cc_same = 0.0
    wire_total = sum(n['total'] for n in nets)
    slow = {'100ps': 0.0, '1ns': 0.0}
    tau_max = (0.0, '')
    for n in nets:
        held = n['ground'] * n['high']
        c_ground_high += held
        c_ground_both += n['ground'] * (n['high'] + n['low'])
        cc_held = 0.0
        for n1, n2, c in n['cc']:
            a1, a2 = node_net(n1, pin_net), node_net(n2, pin_net)
            other = a2 if a1 == n['id'] else a1
            if other not in idx or 'high' not in idx[other]:
                fail(f'coupling node of net {n["name"]} not in a net with activity: {n1} {n2}')
            o = idx[other]
            # counted from both nets' sections, so half here
            cc_held += 0.5 * c * (n['high'] * o['low'] + n['low'] * o['high'])
            c_cc_same += 0.5 * c * (n['high'] * o['high'] + n['low'] * o['low'])
        c_cc += cc_held
        if n['r']:
            tau = n['r'] * n['total'] * 1e-12
            if tau > tau_max[0]:
                tau_max = (tau, n['name'])
            if tau > 100e-12:
                slow['100ps'] += held + cc_held
            if tau > 1e-9:
                slow['1ns'] += held + cc_held
    c_nets = c_ground_high + c_cc
    c_decap_nom = (masters.get('sg13g2_decap_8', {}).get('count', 0) * 35.5
                   + masters.get('sg13g2_decap_4', {}).get('count', 0) * 17.9) / 1000
    c_int = tot['cell_min'] + c_nets
    need = a.target_pf
    droop = a.c_sw_pf / (a.c_sw_pf + c_int + c_decap_nom)
    summary = [
        ('layout', data['def']),
        ('spef', a.spef),
        ('activity', a.activity),
        ('clock_mhz', a.clock_mhz),
        ('cells_pf', tot['cell_min']),
        ('cells_mean_state_pf', tot['cell_mean']),
        ('cells_quiet_output_pf', tot['cell_quiet']),
        ('nets_pf', c_nets),
        ('nets_ground_held_high_pf', c_ground_high),
        ('nets_coupling_opposite_levels_pf', c_cc),
        ('nets_ground_held_either_level_pf', c_ground_both),
        ('nets_wire_total_pf', wire_total),
        ('nets_count', len(nets)),
        ('nets_held_tau_over_100ps_pf', slow['100ps']),
        ('nets_held_tau_over_1ns_pf', slow['1ns']),
        ('nets_tau_max_ns', tau_max[0] * 1e9),
        ('nets_tau_max_net', tau_max[1]),
        ('intrinsic_pf', c_int),
        ('decap_pf', c_decap_nom),
        ('decap_simulated_pf', tot['decap_sim']),
        ('target_pf', need),
        ('decoupling_needed_pf', max(0.0, need - c_int)),
        ('decoupling_lacking_pf', max(0.0, need - c_int - c_decap_nom)),
        ('c_sw_pf', a.c_sw_pf),
        ('droop', droop),
        ('droop_decap_only', a.c_sw_pf / (a.c_sw_pf + c_decap_nom)),
        ('memories_left_out', ' '.join(f'{m}x{d["count"]}' for m, d in masters.items() if d['kind'] == 'memory')),
        ('fill_masters_without_devices', ' '.join(f'{m}x{d["count"]}' for m, d in masters.items() if d['kind'] == 'fill')),
    ]
    for fam, v in sorted(fam_tot.items()):
        summary.append((f'family_{fam}_pf', v))
    os.makedirs(a.out, exist_ok=True)
    with open(os.path.join(a.out, 'summary.txt'), 'w') as f:
        f.write('# generated by scripts/intrinsic_capacitance.py (make intrinsic-capacitance)\n')
        for k, v in summary:
            f.write(f'{k} {v:.6g}\n' if isinstance(v, float) else f'{k} {v}\n')
    cols = ['master', 'kind', 'count', 'devices', 'states', 'c_min_ff', 'c_mean_ff', 'c_max_ff',
            'c_all_low_ff', 'c_all_high_ff', 'total_min_pf', 'total_mean_pf', 'quiet_share', 'r_out_max_ohm']
    with open(os.path.join(a.out, 'masters.csv'), 'w', newline='') as f:
        w = csv.DictWriter(f, cols, extrasaction='ignore')
        w.writeheader()
        for r in rows:
            w.writerow({k: (f'{v:.4g}' if isinstance(v, float) else v) for k, v in r.items()})

    print(f'layout {data["def"]}')
    for r in rows:
        if r['kind'] in ('fill', 'memory'):
            print(f'  {r["master"]:24s} {r["count"]:7d}  {r["kind"]}, '
                  + ('no devices in the cell netlist' if r['kind'] == 'fill' else 'left out (no cell netlist)'))
    print('cells by family (lowest static state), pF:')
    for fam, v in sorted(fam_tot.items(), key=lambda x: -x[1]):
        print(f'  {fam:16s} {v:9.2f}')
    print(f'cells {tot["cell_min"]:.1f} pF (mean over states {tot["cell_mean"]:.1f} pF, '
          f'cells without an output transition in the cycle {tot["cell_quiet"]:.1f} pF)')
    print(f'nets {c_nets:.1f} pF: ground capacitance held high {c_ground_high:.1f} pF, coupling between '
          f'nets held at opposite levels {c_cc:.1f} pF (of {wire_total:.1f} pF of wire on {len(nets)} nets; '
          f'ground capacitance held at either level {c_ground_both:.1f} pF)')
    print(f'held nets with R_on*C over 100 ps: {slow["100ps"]:.2f} pF, over 1 ns: {slow["1ns"]:.2f} pF, '
          f'largest {tau_max[0] * 1e12:.0f} ps ({tau_max[1]})')
    print(f'intrinsic {c_int:.1f} pF; decoupling cells {c_decap_nom:.1f} pF (simulated here {tot["decap_sim"]:.1f} pF)')
    print(f'decoupling needed against {need:.0f} pF: {max(0.0, need - c_int):.0f} pF, still lacking {max(0.0, need - c_int - c_decap_nom):.0f} pF')
    print(f'droop C_sw/(C_sw+C_intrinsic+C_decap) = {a.c_sw_pf:.0f}/({a.c_sw_pf:.0f}+{c_int:.0f}+{c_decap_nom:.0f}) = {100 * droop:.1f}%')
    print('intrinsic_capacitance: PASS')


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = ap.add_subparsers(dest='cmd', required=True)
    d = sub.add_parser('deck')
    d.add_argument('--def', dest='def_file', required=True)
    d.add_argument('--netlist', required=True)
    d.add_argument('--lef', required=True)
    d.add_argument('--out', required=True)
    s = sub.add_parser('sum')
    s.add_argument('--cells', required=True)
    s.add_argument('--spef', required=True)
    s.add_argument('--activity', required=True)
    s.add_argument('--clock-mhz', type=float, default=120.0)
    s.add_argument('--c-sw-pf', type=float, default=155.0)
    s.add_argument('--target-pf', type=float, default=2060.0)
    s.add_argument('--out', required=True)
    a = ap.parse_args()
    for f in [getattr(a, x) for x in ('def_file', 'netlist', 'lef', 'cells', 'spef', 'activity')
              if getattr(a, x, None)]:
        if not os.path.isfile(f):
            fail(f'missing input {f}')
    (cmd_deck if a.cmd == 'deck' else cmd_sum)(a)


if __name__ == '__main__':
    main()
