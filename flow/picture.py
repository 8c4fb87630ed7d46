# Layout picture of a placed or routed level, from its DEF and the LEFs, as a small PNG.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
png_file = os.environ["PNG"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
extra = [os.path.abspath(path) for path in os.environ.get("EXTRA_LEF", "").split() if path]

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")] + extra
config.read_lef_with_def = False
options.lefdef_config = config

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)

# Pin names and cell frames are drawn at full text size and would cover the
# picture, so labels are cleared and the hierarchy is flattened.
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    if layout.get_info(index).name.endswith("LABEL"):
        layout.clear_layer(index)
layout.flatten(view.cellview(0).cell.cell_index(), -1, True)

view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
# Straps and vias hide the cells, so only the outline, Metal1 to Metal4 and
# TopMetal1 are shown.
shown = {"OUTLINE", "Metal1", "Metal2", "Metal3", "Metal4", "TopMetal1", "TopMetal2"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and info.name in shown
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("WIDTH", "900"))
box = view.cellview(0).cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"picture: {png_file} {width}x{height}", file=sys.stderr)
