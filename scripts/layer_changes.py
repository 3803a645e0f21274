import argparse
import sys

import klayout.db as db

# drawn layers of the routing by GDS layer number; every other number is a base layer
ROUTING = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
parser.add_argument("--may-change", nargs="+", required=True, help="routing layers that the change may touch")
args = parser.parse_args()
unknown = set(args.may_change) - set(ROUTING.values())
if unknown:
    sys.exit(f"not a routing layer: {' '.join(sorted(unknown))}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path}: {len(layout.top_cells())} top cells")
    return layout


start = read(args.start)
changed = read(args.changed)
tops = [start.top_cell(), changed.top_cell()]
layers = {}
for layout in (start, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = None
if not layers:
    sys.exit("no layers read")

# every cell but the routing's vias in the same place, then taken out of the top cell, so that what
# is left there is the routing alone
def placements(layout, top):
    placed = []
    for inst in list(top.each_inst()):
        name = layout.cell(inst.cell_index).name
        if not name.startswith("VIA"):
            placed.append((name, str(inst.trans)))
            inst.delete()
    return sorted(placed)


start_cells = placements(start, tops[0])
changed_cells = placements(changed, tops[1])
moved = len(set(start_cells) ^ set(changed_cells))
failed = False
print(f"cell placements: {len(start_cells)} and {len(changed_cells)}, differing {moved}")
if not start_cells or moved:
    print("CHANGED cell placements")
    failed = True


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))


# the area that differs on each layer of the routing
print(f"{'layer':<16} {'start_um2':>14} {'changed_um2':>14} {'differs_um2':>12}")
for layer, datatype in sorted(layers):
    regions = [region(layout, top, layer, datatype) for layout, top in zip((start, changed), tops)]
    differs = (regions[0] ^ regions[1]).area() * start.dbu * start.dbu
    name = ROUTING.get(layer, "base")
    label = f"{name} {layer}/{datatype}"
    print(f"{label:<16} {regions[0].area() * start.dbu ** 2:>14.3f} {regions[1].area() * changed.dbu ** 2:>14.3f} {differs:>12.3f}")
    if differs > 0 and name not in args.may_change:
        print(f"CHANGED {label}, which the change must hold")
        failed = True

# and every placed cell drawn alike, by the layout comparison of every cell but the top and the vias
redrawn = set()
current = {"cell": ""}
top_name = tops[0].name


def cell_begun(cell_a, cell_b, *rest):
    current["cell"] = (cell_a or cell_b).name


def differs_in_cell(*rest):
    if current["cell"] != top_name and not current["cell"].startswith("VIA"):
        redrawn.add(current["cell"])


def cell_in_one(cell, *rest):
    if not cell.name.startswith("VIA"):
        redrawn.add(cell.name)


diff = db.LayoutDiff()
diff.on_begin_cell(cell_begun)
for kind in ("polygon", "box", "path", "text", "edge", "edge_pair", "instance"):
    getattr(diff, f"on_{kind}_in_a_only")(differs_in_cell)
    getattr(diff, f"on_{kind}_in_b_only")(differs_in_cell)
diff.on_cell_in_a_only(cell_in_one)
diff.on_cell_in_b_only(cell_in_one)
diff.compare(start, changed, db.LayoutDiff.Silent)
drawn = sum(1 for cell in start.each_cell() if cell.cell_index() != tops[0].cell_index() and not cell.name.startswith("VIA"))
print(f"cells drawn: {drawn}, drawn otherwise or in one layout only: {len(redrawn)}")
if not drawn or redrawn:
    print(f"CHANGED cell drawings: {' '.join(sorted(redrawn))}")
    failed = True

if failed:
    print("LAYERS FAIL")
    sys.exit(1)
print("LAYERS PASS")
