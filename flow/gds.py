# GDS of the routed block: the DEF's wires and vias, with the kit's cell
# layouts as instances and the fakeram macros as empty cells

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, which would lose
# the vias of a DEF read from elsewhere, so every LEF is given in full.
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")]
config.read_lef_with_def = False

# Cells come from the kit's layouts. The kit has no layout of the
# fakerams, so they stay empty cells of their own name.
cell_layouts = []
for vt in ("R", "L", "SL"):
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

top = db.Layout()
top.read(def_file, options)

# Every instance must have found its layout; only the macros may be empty.
macros = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"}
top_cell = top.top_cell()
if top_cell.name != "mansoura_ae":
    sys.exit(f"gds: top cell is {top_cell.name}, not mansoura_ae")
empty = set()
for cell_index in top_cell.each_child_cell():
    cell = top.cell(cell_index)
    if cell.is_empty() and cell.name not in macros:
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(empty))}")

top.write(gds_file)
instances = sum(1 for _ in top_cell.each_inst())
print(f"gds: {gds_file}, {instances} instances of {sum(1 for _ in top_cell.each_child_cell())} cells")
