import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# routing layers only, since the cells' outlines, implants and M1 cover the rest
shown = {20, 25, 30, 35, 40, 45, 50, 55, 60}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.box()
height = 1800
view.save_image(image, max(400, round(height * box.width() / box.height())), height)
