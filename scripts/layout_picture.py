# Layout picture

import os
import sys

import klayout.lay as lay

gds_file = os.environ["GDS"]
image_file = os.environ["IMAGE"]
size = int(os.environ.get("SIZE", "800"))

# Draw the metals alone, without fill, whose dense boxes hide the wiring
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.add_missing_layers()
metals = {8, 10, 30, 50, 67, 126, 134}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_datatype != 0 or properties.source_layer not in metals:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

view.save_image(image_file, size, size)
print(f"picture: wrote {image_file}")
sys.exit(0)
