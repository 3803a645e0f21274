#!/usr/bin/env python3
"""Decoupling for the local droop of a clock edge in the search window.

C_sw per cycle comes from the standard cells' dynamic power in the search window, without the
memories, and the block's intrinsic capacitance from make intrinsic-capacitance at that window's
activity. The decoupling that keeps the droop within the limit is fitted to the free spans of the
layout's rows as the flow places it: the same share of every span from its west end, the widest
cell first, within the flow's greatest share.
"""

import argparse
import json
import os
import re

import power_netlist
from power_netlist import fail

power_netlist.PROGRAM = 'decap_search'


def tcl_settings(path):
    text = open(path).read()
    settings = {}
    for name in ('decap_cells', 'decap_capacitance', 'decap_max_share', 'decap_north_keepout', 'decap_target'):
        m = re.search(r'^set ' + name + r' (\{[^}]*\}|\S+)', text, re.M)
        if not m:
            fail(f'{path}: no setting {name}')
        settings[name] = m.group(1).strip('{}').split()
    caps = settings['decap_capacitance']
    return {'cells': settings['decap_cells'],
            'capacitance': {caps[i]: float(caps[i + 1]) for i in range(0, len(caps), 2)},
            'max_share': float(settings['decap_max_share'][0]),
            'north': [float(x) for x in settings['decap_north_keepout']],
            'target': float(settings['decap_target'][0])}


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = site = None
        for line in open(path):
            p = line.split()
            if not p:
                continue
            if p[0] == 'MACRO':
                macro = p[1]
            elif p[0] == 'SITE' and len(p) == 2:
                site = p[1]
            elif p[0] == 'SIZE' and len(p) >= 4:
                if macro:
                    sizes[macro] = (float(p[1]), float(p[3]))
                elif site:
                    sites[site] = (float(p[1]), float(p[3]))
            elif p[0] == 'END' and len(p) == 2 and p[1] in (macro, site):
                macro = site = None
    return sizes, sites


def read_layout(path, sizes):
    """Rows, placed boxes (DEF units) by master and the die, from a DEF."""
    units = None
    die = None
    rows = []
    boxes = []
    blockages = []
    section = None
    buf = []
    for line in open(path):
        s = line.strip()
        p = s.split()
        if not p:
            continue
        if section is None:
            if p[0] == 'UNITS':
                units = int(p[3])
            elif p[0] == 'DIEAREA':
                die = [int(p[2]), int(p[3]), int(p[6]), int(p[7])]
            elif p[0] == 'ROW':
                rows.append({'site': p[2], 'x': int(p[3]), 'y': int(p[4]), 'orient': p[5],
                             'count': int(p[7]), 'step': int(p[11])})
            elif p[0] in ('COMPONENTS', 'BLOCKAGES'):
                section = p[0]
            continue
        if p[0] == 'END':
            section = None
            continue
        buf.append(s)
        if not s.endswith(';'):
            continue
        text = ' '.join(buf)
        buf = []
        if section == 'BLOCKAGES':
            m = re.search(r'PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
            if m:
                blockages.append(tuple(int(x) for x in m.groups()))
            continue
        q = text.split()
        m = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', text)
        if not m:
            continue
        master = q[2]
        if master not in sizes:
            fail(f'{path}: no LEF size of {master}')
        w, h = sizes[master]
        if m.group(4) in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        x, y = int(m.group(2)), int(m.group(3))
        boxes.append((q[1], master, x, y, x + round(w * units), y + round(h * units)))
    if not units or not rows or not boxes:
        fail(f'{path}: no units, rows or components')
    return units, die, rows, boxes, blockages


def free_spans(rows, boxes, blockages, keepouts, free_masters):
    taken = [b[2:] for b in boxes if not free_masters.match(b[1])] + list(blockages) + keepouts
    heights = sorted({r['y'] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    on_row = {}
    for left, low, right, high in taken:
        y = low - (low % row_height)
        while y < high:
            on_row.setdefault(y, []).append((left, right))
            y += row_height
    spans = []
    for row in rows:
        site = row['step']
        x_min, x_max = row['x'], row['x'] + row['count'] * site
        cuts = sorted(on_row.get(row['y'], [])) + [(x_max, x_max)]
        start = x_min
        for left, right in cuts:
            left = min(left, x_max)
            if left > start:
                first = x_min + ((start - x_min + site - 1) // site) * site
                count = (left - first) // site
                if count > 0:
                    spans.append(count)
            start = max(start, right)
    return spans


def fit(sites, widths):
    counts = []
    for width in widths:
        counts.append(sites // width)
        sites %= width
    return counts


def capacitance_at(share, spans, widths, caps):
    total = 0.0
    counts = [0] * len(widths)
    for span in spans:
        for k, n in enumerate(fit(int(span * share), widths)):
            counts[k] += n
            total += n * caps[k]
    return total / 1000.0, counts


def least_share(needed_pf, spans, widths, caps, limit):
    low, high = 0.0, limit
    if capacitance_at(high, spans, widths, caps)[0] < needed_pf:
        return None
    for _ in range(30):
        mid = (low + high) / 2
        if capacitance_at(mid, spans, widths, caps)[0] >= needed_pf:
            high = mid
        else:
            low = mid
    return high


def summary_value(path, key):
    for line in open(path):
        p = line.split()
        if len(p) == 2 and p[0] == key:
            return float(p[1])
    fail(f'{path}: no {key}')


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--phases', required=True)
    ap.add_argument('--window', default='search')
    ap.add_argument('--intrinsic', required=True)
    ap.add_argument('--def', dest='def_file', required=True)
    ap.add_argument('--lef', required=True, nargs='+')
    ap.add_argument('--settings', default='flow/settings.tcl')
    ap.add_argument('--clock-mhz', type=float, default=120.0)
    ap.add_argument('--droop', type=float, default=0.07)
    ap.add_argument('--out', required=True)
    a = ap.parse_args()
    for path in [a.phases, a.intrinsic, a.def_file, a.settings] + a.lef:
        if not os.path.isfile(path):
            fail(f'missing input {path}')

    phases = json.load(open(a.phases))
    if a.window not in phases.get('results', {}):
        fail(f'{a.phases}: no window {a.window}')
    # C_sw and the held nets are both taken per cycle, so both tables must be of this clock
    if 'clock_mhz' not in phases:
        fail(f'{a.phases}: no clock_mhz, a table of an earlier make power-phases')
    for path, clock in ((a.phases, phases['clock_mhz']), (a.intrinsic, summary_value(a.intrinsic, 'clock_mhz'))):
        if abs(clock - a.clock_mhz) > 1e-6 * a.clock_mhz:
            fail(f'{path}: clock {clock:g} MHz, not {a.clock_mhz:g} MHz')
    window = phases['results'][a.window]
    dynamic = window['dynamic_cells_mw']
    memory = window['classes']['memory'][1] + window['classes']['memory'][2]
    c_sw = window['c_sw_pf']
    c_int = summary_value(a.intrinsic, 'intrinsic_pf')
    c_cells = summary_value(a.intrinsic, 'cells_pf')
    c_nets = summary_value(a.intrinsic, 'nets_pf')

    settings = tcl_settings(a.settings)
    sizes, sites = lef_sizes(a.lef)
    units, die, rows, boxes, blockages = read_layout(a.def_file, sizes)
    placed = {}
    for b in boxes:
        placed[b[1]] = placed.get(b[1], 0) + 1
    caps = [settings['capacitance'][c] for c in settings['cells']]
    c_decap = sum(placed.get(c, 0) * settings['capacitance'][c] for c in settings['cells']) / 1000.0
    droop = c_sw / (c_sw + c_int + c_decap)
    c_total = c_sw * (1 / a.droop - 1)
    needed = max(0.0, c_total - c_int)

    # spare clusters' outlines and the rows under the late change's north pins stay free of them
    clusters = {}
    for name, master, x0, y0, x1, y1 in boxes:
        m = re.match(r'^spare_(\d+)_', name.replace('\\', ''))
        if m:
            c = clusters.setdefault(m.group(1), [x0, y0, x1, y1])
            clusters[m.group(1)] = [min(c[0], x0), min(c[1], y0), max(c[2], x1), max(c[3], y1)]
    left, right, depth = settings['north']
    keepouts = [tuple(c) for c in clusters.values()]
    keepouts.append((round(left * units), die[3] - round(depth * units), round(right * units), die[3]))
    free = re.compile(r'^sg13g2_(decap|fill)')
    spans = free_spans(rows, boxes, blockages, keepouts, free)
    site_width = rows[0]['step']
    widths = [round(sizes[c][0] * units) // site_width for c in settings['cells']]
    share = least_share(needed, spans, widths, caps, settings['max_share'])
    capacity, capacity_counts = capacitance_at(settings['max_share'], spans, widths, caps)
    unlimited = least_share(needed, spans, widths, caps, 1.0)
    now_share = least_share(settings['target'], spans, widths, caps, 1.0)

    lines = [
        f'search window ({a.window}): standard cells {dynamic:.3f} mW dynamic (internal and switching), '
        f'memories {memory:.3f} mW left out',
        f'C_sw = P / (V^2 f) = {c_sw:.1f} pF per cycle (make power-phases, {phases["vdd"]:g} V, {a.clock_mhz:g} MHz)',
        f'intrinsic at the window\'s activity {c_int:.1f} pF (cells {c_cells:.1f}, held nets {c_nets:.1f})',
        f'decoupling cells in the layout: ' + ', '.join(f'{c} {placed.get(c, 0)}' for c in settings['cells'])
        + f', {c_decap:.1f} pF',
        f'droop C_sw / (C_sw + C_intrinsic + C_decap) = {c_sw:.1f} / ({c_sw:.1f} + {c_int:.1f} + {c_decap:.1f}) '
        f'= {100 * droop:.2f}%',
        f'for {100 * a.droop:.0f}%: C_sw * (1/{a.droop} - 1) = {c_total:.0f} pF, less the intrinsic {c_int:.1f} pF: '
        f'{needed:.0f} pF of decoupling cells',
        f'free spans (decoupling and fill sites of this layout, spare outlines and north rows kept out): '
        f'{len(spans)} spans, {sum(spans)} sites; the flow\'s present target {settings["target"]:.0f} pF takes '
        + (f'{now_share:.3f} of each span' if now_share else 'more than every span'),
        f'at the flow\'s greatest share {settings["max_share"]:.2f}: {capacity:.0f} pF ('
        + ', '.join(f'{c} {n}' for c, n in zip(settings['cells'], capacity_counts)) + ')',
    ]
    result = {'dynamic_mw': dynamic, 'c_sw_pf': c_sw, 'intrinsic_pf': c_int, 'decap_pf': c_decap, 'droop': droop,
              'needed_total_pf': c_total, 'needed_decap_pf': needed, 'capacity_pf': capacity,
              'share': share, 'share_unlimited': unlimited, 'present_target_share': now_share,
              'free_sites': sum(spans)}
    if share is not None:
        pf, counts = capacitance_at(share, spans, widths, caps)
        lines.append(f'needed share of each free span {share:.3f}: {pf:.0f} pF, '
                     + ', '.join(f'{c} {n}' for c, n in zip(settings['cells'], counts)) + ', the rows can hold it')
        result['counts'] = dict(zip(settings['cells'], counts))
    else:
        lines.append(f'the rows cannot hold it within the share limit: {needed - capacity:.0f} pF short at '
                     f'{settings["max_share"]:.2f}'
                     + (f', {unlimited:.3f} of each span without the limit' if unlimited else
                        ', more than every free site'))
        if unlimited:
            pf, counts = capacitance_at(unlimited, spans, widths, caps)
            result['counts_unlimited'] = dict(zip(settings['cells'], counts))
            lines.append('at that share: ' + ', '.join(f'{c} {n}' for c, n in zip(settings['cells'], counts))
                         + f', {pf:.0f} pF')
        droop_at_limit = c_sw / (c_sw + c_int + capacity)
        result['droop_at_limit'] = droop_at_limit
        lines.append(f'droop with the decoupling cells at the share limit: {100 * droop_at_limit:.2f}%')
    os.makedirs(a.out, exist_ok=True)
    with open(os.path.join(a.out, 'decoupling.txt'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    json.dump(result, open(os.path.join(a.out, 'decoupling.json'), 'w'), indent=1)
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
