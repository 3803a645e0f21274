#!/usr/bin/env python3
"""Cell area of a layout by class, and the utilization figures that the project quotes.

Every instance of the layout falls in exactly one class, or the script fails. Synthesized cells
are those of the floorplan's DEF, which holds the synthesized netlist and the macros. Areas are
the LEF outlines. Every utilization figure is over the core area, the rows' bounding box, with
the macros inside it.

  python3 scripts/utilization.py --settings flow/settings.tcl \
      --floorplan build/flow/floorplan.def --layout build/flow/final.def
"""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import SPARE_NAME, Unreadable, area, lef_files, read_lef, read_settings, setting  # noqa: E402

FILL = "sg13g2_fill_*"
DECAP = "sg13g2_decap_*"
TIE = ("sg13g2_tiehi", "sg13g2_tielo")
# instance names that the layout stages give the cells they add
CLOCK_TREE = re.compile(r"clkbuf_")
PORT_CELL = re.compile(r"port_\d+$")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|remap|split)\d+$")

CLASSES = [
    ("logic", "synthesized cells other than registers, clock gates and ties included"),
    ("registers", "synthesized flip-flops (scan flops after the swap)"),
    ("clock tree", "buffers of the clock trees"),
    ("port cells", "the buffers fixed beside the data pins"),
    ("repair", "buffers, inverters and remapped gates of the timing and transition repair"),
    ("hold", "hold delay cells and buffers"),
    ("ties", "tie cells placed beside their loads"),
    ("spares", "spare gates and their tie cells"),
    ("decoupling", "decoupling cells"),
    ("fill", "fill cells"),
    ("macros", "SRAM macros"),
]


def components(path):
    """Instance name and master of every component of a DEF, with its units and core box."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no units")
    scale = float(units.group(1))
    rows = [tuple(int(v) for v in row.groups()) for row in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    if not rows:
        raise Unreadable(f"{path} has no rows")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    found = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component in {path}: {' '.join(words[:6])}")
        found[words[1]] = words[2]
    if len(found) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and holds {len(found)}")
    ys = sorted({y for _, y, _, _ in rows})
    height = (ys[1] - ys[0]) if len(ys) > 1 else None
    if not height:
        raise Unreadable(f"{path}: row height unknown")
    core = (min(x for x, _, _, _ in rows), ys[0],
            max(x + count * step for x, _, count, step in rows), ys[-1] + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale / scale
    return found, core_area


def sequential(liberty):
    """Cells of a Liberty file with a flip-flop group."""
    cells, cell = set(), None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            cells.add(cell)
    if not cells:
        raise Unreadable(f"no flip-flop in {liberty}")
    return cells


def classify(name, master, synthesized, macros, flops):
    if master in macros:
        return "macros"
    if fnmatch.fnmatchcase(master, FILL):
        return "fill"
    if fnmatch.fnmatchcase(master, DECAP):
        return "decoupling"
    if SPARE_NAME.fullmatch(name):
        return "spares"
    if name in synthesized:
        return "registers" if master in flops else "logic"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if PORT_CELL.match(name):
        return "port cells"
    if HOLD.match(name):
        return "hold"
    if master in TIE:
        return "ties"
    if REPAIR.match(name):
        return "repair"
    raise Unreadable(f"instance {name} ({master}) is in no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan's DEF: synthesized cells and macros")
    parser.add_argument("--layout", required=True, help="the DEF to count")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lef(lef_files(settings))
        macros = set(setting(settings, "sram_cells").strip("{}").split())
        liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                               "sg13g2_stdcell_slow_1p08V_125C.lib")
        flops = sequential(liberty)
        start, start_core = components(args.floorplan)
        layout, core_area = components(args.layout)
        if abs(start_core - core_area) > 1e-6:
            raise Unreadable("the layout's core differs from the floorplan's")
        count = {key: 0 for key, _ in CLASSES}
        total = {key: 0.0 for key, _ in CLASSES}
        for name, master in layout.items():
            key = classify(name, master, start, macros, flops)
            count[key] += 1
            total[key] += area(master, masters)
        start_area = sum(area(master, masters) for master in start.values())
    except (Unreadable, OSError, KeyError) as error:
        print(f"utilization: cannot count: {error}")
        return 1

    print(f"{args.layout}: core {core_area:,.2f} um2, {len(layout):,} instances")
    print(f"{'class':<12} {'cells':>8} {'area (um2)':>14} {'of core':>8}  contents")
    for key, text in CLASSES:
        print(f"{key:<12} {count[key]:>8,} {total[key]:>14,.2f} {100 * total[key] / core_area:>7.2f}%  {text}")

    def share(keys):
        return 100 * sum(total[k] for k in keys) / core_area, sum(count[k] for k in keys)

    cells = [k for k, _ in CLASSES if k not in ("decoupling", "fill", "macros")]
    placed, placed_count = share(cells + ["macros"])
    no_spares, _ = share([k for k in cells if k != "spares"] + ["macros"])
    no_fill, no_fill_count = share(cells + ["decoupling", "macros"])
    free = core_area - total["macros"]
    print(f"starting, synthesized cells and macros over the core: {100 * start_area / start_core:.2f}% "
          f"({len(start):,} instances)")
    print(f"final, cells and macros over the core, neither decoupling cells nor fill: {placed:.2f}% "
          f"({placed_count:,} instances)")
    print(f"final, the same without the spare cells: {no_spares:.2f}%")
    print(f"final, cells, decoupling cells and macros over the core, no fill: {no_fill:.2f}% "
          f"({no_fill_count:,} instances)")
    print(f"final, cells without decoupling cells or fill over the core less the macros: "
          f"{100 * sum(total[k] for k in cells) / free:.2f}% of {free:,.2f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
