# GDS merge

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

# Map the routing layers to GDS layers
layers = {"BOUNDARY": (100, 0), "DIEAREA": (235, 0)}
for number in range(1, 10):
    metal = 10 * number if number > 1 else 19
    layers[f"M{number}"] = (metal, 0)
    layers[f"M{number}.PIN"] = (metal, 251)
    layers[f"M{number}.LABEL"] = (metal, 2)
for number, via in zip(range(0, 10), (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)):
    layers[f"V{number}"] = (via, 0)
layer_map = db.LayerMap()
for index, (name, (layer, datatype)) in enumerate(layers.items()):
    layer_map.map(db.LayerInfo(name), index, db.LayerInfo(layer, datatype))

# Read the cell layouts
cell_libraries = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", name))
    cell_libraries.append(library)
    print(f"read {name}: {library.cells()} cells")

# Read the design with the cells' own layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.layer_map = layer_map
config.create_other_layers = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]
config.macro_layouts = cell_libraries
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_obstructions = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top {top.name}, {layout.cells()} cells")

# Check that every cell but the SRAM has a drawn layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
unexpected = [name for name in empty if not name.startswith("fakeram7_")]
if unexpected:
    sys.exit(f"FAIL: cells with no layout: {', '.join(unexpected[:10])}")
print(f"cells left to the SRAM's own view: {', '.join(empty) or 'none'}")

layout.write(gds_file)
print(f"wrote {gds_file}")
