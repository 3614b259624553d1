# Renders the final layout to a small PNG, in klayout batch mode:
#   klayout -zz -rd gds=GDS -rd png=PNG -r flow/layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# signal metals and the supply straps, substrate layers hidden
shown = {8, 10, 30, 50, 67, 126, 134}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 600, 900)
