# ==============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ==============================================================================
# Usage: python layout_picture.py DESIGN.def PICTURE.png
# Run with the Python that has the klayout module ($PYTHON_EXE).

import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DESIGN.def PICTURE.png")

def_path = sys.argv[1]
png_path = sys.argv[2]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "asap7sc7p5t_DFHV2X.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_blockages = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
layout = view.active_cellview().layout()

# ------------------------------------------------------------------------------
# Layers shown
# ------------------------------------------------------------------------------

# Only cell outlines and macro bodies are drawn, since the power straps and
# the signal wiring hide everything else at this scale.
view.clear_layers()
shown = [
    ("M4.OBS",  0x2f4f8f, 0x2f4f8f, 0),
    ("OUTLINE", 0xd8b070, 0x907040, 2),
]
for name, fill, frame, dither in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        props = lay.LayerProperties()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 620)
print(f"layout_picture: wrote {png_path}")
