# Layout picture
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
width = int(globals().get("width", "800"))

# read a GDS as it is, or a DEF with the kit's LEFs and the platform's layer map
options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]
print(f"picture: reading {layout_file}")
view = pya.LayoutView()
view.load_layout(layout_file, options, "", True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layout = view.active_cellview().layout()

# Hide Metal1, the top metals and every text. The rails and the power straps would cover the die,
# and the labels would stand out at this size.
hidden = 0
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    if info is None or info.layer in (8, 125, 126, 133, 134) or info.datatype == 25:
        properties.visible = False
        view.set_layer_properties(layers, properties)
        hidden += 1
    layers.next()
print(f"picture: {hidden} layers hidden")

# show the whole die, cells down to their shapes
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-empty-cells", "false")
view.max_hier()
die = view.active_cellview().cell.dbbox()
view.zoom_box(die)
height = int(round(width * die.height() / die.width()))
view.save_image(picture_file, width, height)
print(f"picture: wrote {picture_file}, {width} x {height} px")
sys.exit(0)
