import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# M3 to M7 only, as light transparent fills, so that the partitions, channels and band read at a small size
colors = {30: 0x9ecae1, 40: 0x74c476, 50: 0xfd8d3c, 60: 0x6a51a3, 70: 0xe7298a}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    number = properties.source_layer
    properties.visible = number in colors
    if number in colors:
        properties.fill_color = colors[number]
        properties.frame_color = colors[number]
        properties.dither_pattern = 0
        properties.transparent = True
        properties.width = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = 600
view.save_image_with_options(image, round(height * box.width() / box.height()), height, 0, 0, 0, box, False)
