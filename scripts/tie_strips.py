"""How a GDS holds the shapes behind the latch-up rules' abutted ties: the cells under the top
cell, device shapes drawn in the top cell itself, and the merged substrate and n-well tie
polygons that the rules' set-up works on, with the largest of them."""
import argparse
import collections
import time

import klayout.db as db

ACTIV = (1, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
NWELL = (31, 0)
PWELL_BLOCK = (46, 21)


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--largest", type=int, default=5)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    print(f"{arguments.gds}: top cell {top.name}, {layout.cells()} cells")

    instances = collections.Counter()
    for instance in top.each_inst():
        instances[instance.cell.name] += instance.size()
    fill = {name: count for name, count in instances.items() if "fill" in name}
    print(f"instances in the top cell: {sum(instances.values())}, of {len(instances)} cells; fill {fill}")
    for layer in (ACTIV, PSD, NWELL):
        index = layout.find_layer(*layer)
        own = top.shapes(index).size() if index is not None else 0
        print(f"shapes drawn in the top cell itself on {layer[0]}/{layer[1]}: {own}")

    activ = region(layout, top, ACTIV)
    psd = region(layout, top, PSD)
    nwell = region(layout, top, NWELL)
    print(f"flat shapes: Activ {activ.count()}, pSD {psd.count()}, NWell {nwell.count()}")

    p_active = activ & psd
    n_active = activ - psd - region(layout, top, NSD_BLOCK)
    substrate_tie = p_active - nwell - region(layout, top, PWELL_BLOCK)
    abutted = substrate_tie.interacting(n_active)
    touching = n_active.interacting(abutted)
    print(f"n+ active {n_active.count()} polygons, {touching.count()} of them touch an abutted substrate tie")

    polygons = sorted(abutted.each_merged(), key=lambda polygon: polygon.num_points(), reverse=True)
    points = sum(polygon.num_points() for polygon in polygons)
    print(f"abutted substrate ties: {len(polygons)} merged polygons, {points} vertices in all")
    for polygon in polygons[:arguments.largest]:
        box = polygon.bbox()
        print(f"  {polygon.num_points()} vertices, {box.width() * layout.dbu:.1f} x {box.height() * layout.dbu:.2f} um "
              f"at ({box.left * layout.dbu:.1f}, {box.bottom * layout.dbu:.2f})")
    print(f"tie_strips: {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
