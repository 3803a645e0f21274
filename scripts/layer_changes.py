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
layers = {}
for layout in (start, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = None
if not layers:
    sys.exit("no layers read")

# the area that differs on each layer, and the shapes and cell placements themselves
store = db.DeepShapeStore()
failed = False
print(f"{'layer':<16} {'start_um2':>14} {'changed_um2':>14} {'differs_um2':>12}")
for layer, datatype in sorted(layers):
    regions = []
    for layout in (start, changed):
        index = layout.find_layer(layer, datatype)
        top = layout.top_cell()
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    differs = (regions[0] ^ regions[1]).area() * start.dbu * start.dbu
    name = ROUTING.get(layer, "base")
    label = f"{name} {layer}/{datatype}"
    print(f"{label:<16} {regions[0].area() * start.dbu ** 2:>14.3f} {regions[1].area() * changed.dbu ** 2:>14.3f} {differs:>12.3f}")
    if differs > 0 and name not in args.may_change:
        print(f"CHANGED {label}, which the change must hold")
        failed = True

# every cell in the same place, whatever its drawing
def placements(layout):
    top = layout.top_cell()
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()
                  if not layout.cell(inst.cell_index).name.startswith("VIA"))


start_cells = placements(start)
changed_cells = placements(changed)
moved = len(set(start_cells) ^ set(changed_cells))
print(f"cell placements: {len(start_cells)} and {len(changed_cells)}, differing {moved}")
if moved:
    print("CHANGED cell placements")
    failed = True

if failed:
    print("LAYERS FAIL")
    sys.exit(1)
print("LAYERS PASS")
