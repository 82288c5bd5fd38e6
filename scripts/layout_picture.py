# Layout picture
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the arguments: layout (DEF or GDS), picture, width in pixels
source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
print(f"layout_picture: reading {source}")

# Load the layout, with the kit's and the project's LEFs for a DEF
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_1P_256x*_c2_bm_bist.lef")))
    lefs += [path for path in sys.argv[4:] if path.endswith(".lef")]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-color", "#ffffff")
index = view.load_layout(source, options, True)
view.max_hier()
view.add_missing_layers()
layer_file = os.path.join(platform, "sg13g2.lyp")
if os.path.exists(layer_file) and not source.endswith(".def"):
    view.load_layer_props(layer_file)

# Keep Metal1, the SRAMs' Metal4 and the upper metals, so that the floorplan reads at a small size
shown = ("Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
layout = view.cellview(index).layout()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    name = (info.name or str(info)) if info else ""
    props.visible = any(name.startswith(key) for key in shown) and "PIN" not in name and "LABEL" not in name
    if name == "Metal1":
        props.fill_color = 0xc0c8d0
        props.frame_color = 0xc0c8d0
    view.set_layer_properties(layers, props)
    layers.next()

# Write the picture with the die's aspect ratio
top = view.cellview(index).cell
box = top.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout_picture: wrote {picture} ({width} x {height})")
