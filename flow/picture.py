# Layout picture
import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE_FILE"]
width = int(os.environ.get("PICTURE_WIDTH", "640"))

# Load the layout and show M3 and M4, which carry most signal wires, and the cell outlines
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {(30, 0), (40, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

# Write the whole die at the given width
top = view.cellview(0).cell
box = top.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: wrote {picture} ({width} x {height})")
