# Placed layout picture

# Run: DEF=build/flow/placed.def PNG=doc/placed.png klayout -zz -r scripts/placed_picture.py
# The OpenROAD GUI cannot write images on this machine (GUI-0078), so the
# picture is drawn by KLayout from the placed DEF.
import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + name + ".lef" for name in (
    "sg13g2_tech", "sg13g2_stdcell",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")]
options.lefdef_config.read_lef_with_def = False

# Flatten the cells so that no instance frames or names are drawn
print("Picture: reading " + os.environ["DEF"])
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
layout.top_cell().flatten(-1, True)
flat = os.environ["PNG"] + ".oas"
layout.write(flat)

# Show cells (Metal1), SRAM straps (Metal5), pins, the blockage and the strip
view = pya.LayoutView()
view.load_layout(flat, True)
os.remove(flat)
view.set_config("background-color", "#ffffff")
shown = ("Metal1", "Metal5", "Metal2.PIN", "Metal3.PIN", "PLACEMENT_BLK", "REGIONS")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split()[0] in shown
    if properties.source.startswith("Metal1 "):
        properties.fill_color = 0x3060c0
        properties.frame_color = 0x3060c0
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 800)
print("Picture: wrote " + os.environ["PNG"])
