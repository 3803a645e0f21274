import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

settings = open("flow/settings.tcl").read()
macros = re.search(r"^set sram_cells \{([^}]*)\}", settings, re.M).group(1).split()

# layers and vias from the technology, cells as abstracts from their LEF
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top {top.name}, {layout.cells()} cells")

# the abstracts give way to the drawn cells of the kit
drawn = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
drawn += [os.path.join(sram, "gds", f"{macro}.gds") for macro in macros]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn_names = set()
for path in drawn:
    library = db.Layout()
    library.read(path)
    drawn_names.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)
    print(f"merged {path}")

# every placed cell but the vias of the routing must now have its drawing
missing = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in drawn_names
)
if missing:
    sys.exit(f"cells without a drawing: {' '.join(missing)}")

if layout.top_cells() != [top]:
    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())
    print(f"dropped unused cells of the kit's libraries: {len(extra)}")

layout.write(gds_path)
print(f"wrote {gds_path}")
